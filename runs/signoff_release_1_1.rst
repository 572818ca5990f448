Release 1.1: clean make signoff and release runs
================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit cbe2209, with ``build/`` empty,
from 14:32 to 15:26 (54.5 minutes, 8 threads). It synthesized the frozen RTL (becbad0) with the
inferred clock gates, built A0 to GDS, wrote the A0 hand-off, ran the B0 ECO and wrote its
hand-off, ran the sign-off command on both levels, and then every own check. Both levels gave
SIGNOFF PASS, and every goal held, the three targets of 1.1 among them. Three own checks failed,
as listed below; the run wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, from the run's summary:

.. code-block:: text

   scan_check: PASS, 8 chains, 11245 flops, 2051 bits compared, 0 mismatches
   reset_check netlist: PASS, handshakes low in 90 samples during reset, 8 control outputs known in 476 samples over 64 core_clk cycles after reset
   clock_check: PASS, insertion delay 292.1 ps at SS (limit 350), skew 42.2 ps at SS, the worst of 3 corners (limit 80)
   cell_check: FAIL (utilization), SLVT 7.4% at final (limit 28%), hold buffers 2.78% of cell area at final (limit 10%), utilization 50.2% at the floorplan (target 52 +- 1%)
   floorplan_check: PASS, 1567 passed, 0 failed (utilization, keepouts, pins, macros, chains, layers)
   eco_count: PASS, changed 536 of 62452 (0.86%, limit 4%), hold buffers 2.78% of cell area (limit 10%)
   equiv ivr_b0: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other)
   equiv final: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other)
   handoff_check a0_liberty_SS: FAIL, 4 faults
   handoff_check b0_liberty_SS: FAIL, 4 faults

The utilization miss follows from the clock gates, which took 807 um2 of multiplexers out of a
netlist whose outline is locked (runs/clock_gating.rst). The hand-off read-back fails on four input
setup arcs at SS that the Liberty puts 31.8 to 34.5 ps below sign-off, against the check's 30 ps::

   handoff_check a0_liberty_SS: prog_picture[4] setup from core_clk: -52.7 ps in the Liberty, -18.2 ps by sign-off (-34.4)
   handoff_check a0_liberty_SS: prog_row[17] setup from core_clk: -58.2 ps in the Liberty, -24.5 ps by sign-off (-33.7)

Every other view reads back: LEF, GDS, netlist and the three constraint sets at A0 and B0, and the
TT and FF Liberty at both levels. Both misses stand in signoff/pending.

==========================================  ==============  ============  ============
figure                                      limit           A0            B0
==========================================  ==============  ============  ============
setup slack, SS, 27 ps uncertainty          >= 0            +23.2 ps      +21.2 ps
hold slack, worst corner                    >= 0            +13.7 ps      +8.6 ps
hold uncertainty                                            5 ps          10 ps
clock-pin slew, TT                          60 / 50 ps      38.3 ps       35.5 ps
core_clk insertion (sign-off, SS)           <= 350 ps       233.9 ps      233.8 ps
core_clk skew (sign-off)                    <= 80 ps        22.0 ps       21.5 ps
port registers against the mean             <= 44.4 ps      11.4 ps       11.4 ps
static IR drop                              <= 2%           0.442%        0.442%
power, run workload, TT                     <= 74.0 mW      67.42 mW      67.52 mW
standard-cell area                          <= 10,600 um2   9,877.4 um2   9,911.1 um2
standard cells                              <= 75,000       62,452        62,910
cells changed by the ECO                    <= 4%                         0.86%
hold buffers, share of cell area            <= 10%          2.78%         2.78%
==========================================  ==============  ============  ============

CI
--

``.ci/run`` in a fresh clone of commit 08c8b14 with an empty HOME and 4 threads, beside the
sign-off run, passed its 8 steps in 10 minutes 28 seconds.

Release runs
------------

``signoff run signoff/ivr.toml --release -j 8`` and then the same for ``signoff/ivr_b0.toml`` ran on
the build of the clean run, in its clone, from 15:27 to 16:25. Both passed, with every goal (the
three targets of 1.1 among them) and every recorded figure of runs/signoff.csv matched:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ivr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ivr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The A0 run names the worst setup (+23.2 ps) on the output path from ``u_regs.u_apb.transfer[43]``
to ``scan_out[0]`` under the 888 ps bound between the clocks, and the worst register path at
+29.7 ps (``u_seq.u_read.u_luma.next_y[1]`` to ``row_slot_high[3]``). The endpoint of the worst
1.0 path, ``u_resid.u_store.entry_data[0][33]``, is now driven by its logic with no hold buffer.

DRC on more windows
-------------------

The drc check runs the flow's deck on 89 of the die's 442 windows of 10 um, drawn by a seed. Beside
the default draw of the release runs, ``signoff run signoff/ivr.toml --only drc --seed 2`` and
``--seed 3`` (each with its own ``--out``) ran it on two more draws of the A0 GDS of this build. All
three passed: no marker lies in a rule that the kit's stock blocks do not break. The markers of
those rules, which the command counts and does not judge, by rule and draw (1.0 is the B0 release
run of 1.0 on its default draw; its A0 list was not kept):

================  ======  ======  ======  ======  ======
rule              B0 1.0  A0 1.1  B0 1.1  seed 2  seed 3
================  ======  ======  ======  ======  ======
GATE.S.1               0      99      99      77      44
LIG.LISD.S.7          16      22      22      42       4
LIG.S.4-5           4053    3857    3857    4184    4085
M1.S.2              4530    4891    4891    5444    5343
M4.S.3                44      59      59      41      52
M4.S.4                18      14      14      16      15
M4.S.5               985    1243    1241    1047    1399
M5.S.5               136     204     200     178     224
V0.S.1                 5     208     208     231     235
V1.S.4                 3       9       9       3       8
V2.M3.AUX.2         9740    9532    9532    9963   10036
V4.M5.AUX.2        20659   20213   20213   21136   21289
V5.M6.AUX.2         6460    7506    7497    7143    8088
V6.M7.AUX.2         8079    8274    8274    8066    7915
V7.M8.AUX.2        20939   21249   21249   20517   19938
all                75667   77380   77365   78088   78675
================  ======  ======  ======  ======  ======

Release 1.1 adds one rule to the fourteen of 1.0, GATE.S.1, and V0.S.1 rises from 5 to over 200.
Matched with the placed cells, 339 of 400 V0.S.1 markers of the B0 default and seed 2 draws lie
inside clock gates (``ICGx2`` to ``ICGx8DC``), of which 1.1 has 535 against 2, and 130 of the 176
GATE.S.1 markers inside ``AO332x1`` cells. The other rules move by a few
percent with the draw. Windows of the three draws may overlap, and the other windows were not
checked.
