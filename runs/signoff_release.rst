Clean make signoff of both levels
=================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 557151a, with ``build/``
empty, from 06:51 to 07:48 (57 minutes, 8 threads). It synthesized the frozen RTL (becbad0), built
A0 to GDS, wrote the A0 hand-off, ran the B0 ECO and wrote its hand-off, ran the sign-off command
on both levels, and then every own check. Both levels gave SIGNOFF PASS, and every own check
passed. The run wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks, from the run's summary:

.. code-block:: text

   scan_check: PASS, 8 chains, 11245 flops, 2051 bits compared, 0 mismatches
   reset_check netlist: PASS, handshakes low in 90 samples during reset, 8 control outputs known in 476 samples over 64 core_clk cycles after reset
   clock_check: PASS, insertion delay 280.4 ps at SS (limit 350), skew 32.3 ps at SS, the worst of 3 corners (limit 80)
   cell_check: PASS, SLVT 2.9% at final (limit 28%), hold buffers 1.59% of cell area at final (limit 10%), utilization 52.2% at the floorplan (target 52 +- 1%)
   floorplan check (utilization, keepouts, pins, macros, chains, layers): 1567 passed, 0 failed
   eco_count: PASS, changed 199 of 86659 (0.23%, limit 4%), hold buffers 1.63% of cell area (limit 10%)
   equiv ivr_b0: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other)
   equiv final: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other)
   handoff_check a0_liberty_FF: PASS (and every other A0 view)
   handoff_check b0_liberty_FF: PASS (and every other B0 view)

``clock_check`` times the tree with the flow's wire estimate, so its insertion delay (280.4 ps)
lies above the extracted figure of the sign-off clocks check (225.8 ps).

==========================================  ==============  ============  ============
figure                                      limit           A0            B0
==========================================  ==============  ============  ============
setup slack, SS, 27 ps uncertainty          >= 0            +23.6 ps      +22.1 ps
hold slack, FF                              >= 0            +6.8 ps       +3.2 ps
hold uncertainty                                            5 ps          10 ps
clock-pin slew, TT                          60 / 50 ps      38.1 ps       36.4 ps
core_clk insertion (sign-off, SS)           <= 350 ps       225.8 ps      226.3 ps
core_clk skew (sign-off)                    <= 80 ps        15.4 ps       17.1 ps
port registers against the mean             <= 44.4 ps      8.4 ps        9.4 ps
static IR drop, VSS                         <= 2%           0.383%        0.383%
power, run workload, TT                                     75.65 mW      75.68 mW
standard-cell area                                          11,095.5 um2  11,107.1 um2
standard cells                                              86,659        86,809
cells changed by the ECO                    <= 4%                         0.23%
hold buffers, share of cell area            <= 10%          1.59%         1.63%
==========================================  ==============  ============  ============

After the run, a stray ``make -pn signoff`` in the same clone ran the recursive sign-off step,
which emptied the A0 sign-off folder before it was stopped. The figures above were read before
that, and the console log of the run holds every verdict line. The release runs were made on the
same build afterwards (runs/signoff_release_bars.rst).
