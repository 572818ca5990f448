Release 1.2: clean make signoff
===============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 2ba2f92, with ``build/`` empty
and the lock beside it, from 09:09 to 11:07 (118 minutes, 8 threads). It built A0 with the spare
cells, the B0 ECO and the C0 ECO, their hand-offs, ran the sign-off command on the three levels and
then every own check. The A0 and B0 figures equal those of the earlier clean run of 6d12475 to the
last digit, since neither level changed between the two commits.

.. code-block:: text

   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

C0's data transitions now pass at every corner and mode; its electrical check, from the run's
report::

   PASS  electrical   13 of 13 items passed, 318 s
           slew/func/SS: 0 pins over; worst u_resid.credit_return$_SDFF_PP0_/D 0.077 ns (at most 0.08)

Own checks, from the run's summary:

.. code-block:: text

   scan_check: PASS, 8 chains, 11245 flops, 2051 bits compared, 0 mismatches, 115 flops outside the chains (95 spare flops, 20 synchronizer stages)
   reset_check: PASS, handshakes low in 90 samples during reset, 8 control outputs known in 476 samples over 64 core_clk cycles after reset
   clock_check: PASS, insertion delay 304.6 ps at SS (limit 350), skew 41.7 ps at SS, the worst of 3 corners (limit 80)
   cell_check: FAIL (utilization), SLVT 8.1% at final (limit 28%), hold buffers 2.91% of cell area at final (limit 10%), utilization 50.2% at the floorplan (target 52 +- 1%)
   floorplan_check: PASS, 6841 passed, 0 failed (utilization, keepouts, pins, macros, chains, layers, spares)
   eco_b0_count: PASS, changed 543 of 64082 (0.85%, limit 4%), hold buffers 2.93% of cell area (limit 10%)
   eco_b0_equiv, equiv_final: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other)
   handoff_check, handoff_b0_check: PASS
   reset_paths, reset_paths_b0, reset_paths_c0: PASS, 6 paths within 888 ps at SS, worst 472.8 ps (core_rst_n to res_tvalid)
   scan_check_c0: PASS, 8 chains, 2051 bits compared, 0 mismatches, 115 flops outside the chains (1 C0 sticky flop, 92 spare flops, 22 synchronizer stages)
   reset_check_c0: PASS
   handoff_c0_check: PASS, held_nets: PASS, 68788 nets held line for line, 201 rerouted
   bench_c0: PASS

``cell_check`` fails on utilization at the floorplan, as listed since release 1.1; every other own
check passed. ``make signoff`` therefore ended with status 2.

==========================================  ==============  ============  ============  ============
figure (sign-off)                           limit           A0            B0            C0
==========================================  ==============  ============  ============  ============
setup slack, SS, 27 ps uncertainty          >= 0            +17.1 ps      +16.6 ps      +15.6 ps
hold slack, worst corner                    >= 0            +14.0 ps      +9.0 ps       +9.0 ps
data transition, SS                         100 / 80 ps     met           met           met, 77.0 ps
clock transition                            60 / 50 ps      37.9 ps       35.4 ps       35.4 ps
core_clk insertion, SS                      <= 350 ps       242.6 ps      242.6 ps      242.7 ps
core_clk skew                               <= 80 ps        19.5 ps       20.7 ps       28.3 ps
port registers against the mean             5% of period    10.3 ps       10.3 ps       24.7 ps
power, run workload, TT                     <= 74.0 mW      67.36 mW      67.46 mW      67.47 mW
standard cells                              <= 75,000       64,082        64,536        64,536
standard-cell area                          <= 10,600 um2   10,018.6 um2  10,052.4 um2  10,052.4 um2
static IR drop                              <= 2%           0.433%        0.472%        0.472%
==========================================  ==============  ============  ============  ============

The limits that differ by stepping are given as A0 / B0; C0 has the limits of B0. C0 keeps B0's
cells, the 123 spares that it uses included, so its count and area are B0's. C0's port-register
figure, 24.7 ps, is at ``apb_clk`` (5 ns, so 250 ps allowed), at the second synchronizer stage of
COMMAND_ERROR; at ``core_clk`` it is 10.2 ps.

CI (``.ci/run``, 10 steps) passed in a fresh clone of 2ba2f92 with an empty HOME in 700 seconds on
4 threads, beside this run.

Release runs
------------

``signoff run --release`` on each level in the same clone and build, one after the other, from
11:33 to 12:27 (18, 16 and 18 minutes):

.. code-block:: text

   SIGNOFF PASS ivr_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Goals passed at every level (6 at A0 and C0, 7 at B0), and the record check matched every figure
of runs/signoff.csv (16, 17 and 16). Nothing is open at any level under the release bars.

Earlier clean runs of release 1.2
---------------------------------

The clean run of 6d12475 (117.7 minutes) gave SIGNOFF PASS at A0 (28) and B0 (29) with the same
figures as above, and SIGNOFF OPEN at C0 (28 passed): its data transition at SS missed 80 ps on 8
pins of the patch, worst 113.0 ps at ``spare_019_aoi22x1_0/B1``, which was then a listed item
(runs/eco_c0.rst, attempts 1 to 5). Its release runs gave SIGNOFF PASS ivr (29) and ivr_b0 (30)
and SIGNOFF FAIL ivr_c0 (29 passed, electrical failed on that item), and it was committed as
2cc9277. C0 setup was +15.4 ps there.

The clean run of 0c24527, the first of release 1.2, gave the same A0 and B0 verdicts and figures,
but C0's sign-off could not run there: its design description was built only after it. The build
step of ``make signoff`` has made it first since then.
