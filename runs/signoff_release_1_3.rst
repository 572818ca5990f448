Release 1.3: clean make signoff
===============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9fb720e, with ``build/`` empty
and the lock beside it, from 21:09 to 23:53 (164 minutes, 8 threads). It built A0, the
B0 and C0 ECOs and the grade, with their hand-offs, ran the sign-off command on the four levels and
then every own check. The final DEFs of A0, B0 and C0 are those of release 1.2 byte for byte
(SHA-256 e83c5b3c, 696c38c1 and 226de6f6), and the record check wrote their rows of
runs/signoff.csv unchanged; the grade's rows are new.

.. code-block:: text

   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade, from its run's report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 467 s
   PASS  slack        48 of 48 items passed, 472 s
   PASS  clocks       16 of 16 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1913 s
           note: survivor 93 (control): rtl_1g25/ivr_seq_lines.sv:287: bit 0 of a constant inverted in 'lines_idle <= 1'b0;'
           note: survivor 108 (control): rtl_1g25/ivr_seq_lines.sv:215: u_seq.u_lines.walk_active stuck at 1 in 'walk_active && hit[s]'
   PASS  gatesim      24 of 24 items passed, 1982 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_tile_cycles=768 synth_cells=53311 die_area_um2=41580 core_area_um2=40611
            cell_area_um2=10989 wire_length_um=4.9022e+05 power_mw=77.497 period_ns=0.8
            setup_slack_ns=0.009454 hold_slack_ns=0.005579

==========================================  ==============  ============  ============  ============  =============
figure (sign-off)                           limit           A0            B0            C0            grade
==========================================  ==============  ============  ============  ============  =============
setup slack, SS, 27 ps uncertainty          >= 0            +17.1 ps      +16.6 ps      +15.6 ps      +9.5 ps
hold slack, worst corner                    >= 0            +14.0 ps      +9.0 ps       +9.0 ps       +5.6 ps
data transition, SS                         100 / 80 ps     met           met           met, 77.0 ps  met, 71.8 ps
clock transition                            60 / 50 ps      37.9 ps       35.4 ps       35.4 ps       29.5 ps
core_clk insertion, SS                      <= 350 ps       242.6 ps      242.6 ps      242.7 ps      241.8 ps
core_clk skew                               <= 80 ps        19.5 ps       20.7 ps       28.3 ps       25.1 ps
port registers against the mean            5% of period    10.3 ps       10.3 ps       24.7 ps       12.4 ps
power, run workload, TT                     74.0 / 83.0 mW  67.36 mW      67.46 mW      67.47 mW      77.50 mW
standard cells                              <= 75,000       64,082        64,536        64,536        72,956
standard-cell area                          10,600 / 11,100 10,018.6 um2  10,052.4 um2  10,052.4 um2  10,989.5 um2
static IR drop                              <= 2%           0.433%        0.472%        0.472%        0.539%
==========================================  ==============  ============  ============  ============  =============

The limits that differ are given as A0 / B0 for the transitions and as A0 / grade for power and
area; C0 has the limits of B0, and the grade those of B0 with its own period, goals and power.
The grade's hold is at FF in both modes, with the 10 ps uncertainty of B0.

Own checks, from the run's summary:

.. code-block:: text

   scan_check: PASS, 8 chains, 11245 flops, 2051 bits compared, 0 mismatches, 115 flops outside the chains (95 spare flops, 20 synchronizer stages)
   reset_check: PASS, handshakes low in 90 samples during reset, 8 control outputs known in 476 samples over 64 core_clk cycles after reset
   clock_check: PASS, insertion delay 304.6 ps at SS (limit 350), skew 41.7 ps at SS, the worst of 3 corners (limit 80)
   cell_check: FAIL (utilization), SLVT 8.1% at final (limit 28%), hold buffers 2.91% of cell area at final (limit 10%), utilization 50.2% at the floorplan (target 52 +- 1%)
   floorplan_check: PASS, 6841 passed, 0 failed (utilization, keepouts, pins, macros, chains, chain_ends, layers, spares)
   eco_b0_count: PASS, changed 543 of 64082 (0.85%, limit 4%), hold buffers 2.93% of cell area (limit 10%)
   eco_b0_equiv, equiv_final: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other)
   handoff_check, handoff_b0_check: PASS
   reset_paths, reset_paths_b0, reset_paths_c0: PASS, 6 paths within 888 ps at SS, worst 472.8 ps (core_rst_n to res_tvalid)
   scan_check_c0: PASS, 8 chains, 11245 flops, 2051 bits compared, 0 mismatches, 115 flops outside the chains (1 C0 sticky flops, 92 spare flops, 22 synchronizer stages)
   reset_check_c0: PASS
   handoff_c0_check: PASS, held_nets: PASS, 68788 nets held line for line, 201 rerouted
   bench_c0: PASS
   scan_check_1g25: PASS, 8 chains, 13101 flops, 2051 bits compared, 0 mismatches, 122 flops outside the chains (5 reset gate of a core handshake outputs, 95 spare flops, 22 synchronizer stages)
   reset_check_1g25: PASS
   clock_check_1g25: PASS, insertion delay 303.6 ps at SS (limit 350), skew 40.9 ps at SS, the worst of 3 corners (limit 80)
   cell_check_1g25: PASS, SLVT 5.6% at final (limit 28%), hold buffers 1.18% of cell area at final (limit 10%), utilization 51.9% at the floorplan (target 52 +- 1%)
   floorplan_check_1g25: PASS, 6859 passed, 0 failed (utilization, keepouts, pins, macros, chains, chain_ends, layers, spares)
   reset_paths_1g25: PASS, 6 paths within 800 ps at SS with extracted parasitics, worst 750.2 ps (core_rst_n to res_tvalid)
   equiv_final_1g25: PASS, 1545 points (244 outputs, 1295 macro pins, 6 other), registers 13138 in the RTL and 13854 in the netlist
   handoff_check_1g25: PASS
   bench_1g25: PASS, 12 runs BENCH PASS
   commit_window, commit_window_fails: PASS, the test fails on the copy for a mixed configuration
   walk_hit, walk_hit_fails: PASS, the test fails on the copy because a stale line was found again

``cell_check`` of A0 fails on utilization at the floorplan, as listed since release 1.1; every
other own check passed. ``make signoff`` therefore ended with status 2.

The mutation check of the grade passes with 18 of 20 control mutants caught. Mutant 93 is the
survivor of the released levels (runs/tb_mutant_93.rst). Mutant 108 is answered by ``make
walk_hit``, which fails on a copy with the mutant (runs/tb_mutant_108.rst); the sign-off check does
not run it, so it still lists the survivor.

CI (``.ci/run``, 16 steps) passed in a fresh clone of 1019408, which adds to 9fb720e only the
make target of the grade's picture and records, with an empty HOME in 1,005 seconds on 4 threads,
beside this run.

Release runs
------------

``signoff run --release`` on each level in the same clone and build, one after the other, with
``--out build/signoff_release/NAME``, from 23:46 to 01:22 (33, 19, 20 and 22 minutes; C0 on 8
threads, the others on 14):

.. code-block:: text

   SIGNOFF PASS ivr_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ivr_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Goals passed at every level (6 at A0, C0 and the grade, 7 at B0), and the record check matched
every figure of runs/signoff.csv (16, 17, 16 and 16). Nothing is open at any level under the
release bars.
