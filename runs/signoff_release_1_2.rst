Release 1.2: clean make signoff
===============================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0c24527, with ``build/`` empty,
from 22:39 to 23:55 (76.7 minutes, 8 threads). It built A0 with the spare cells, the B0 ECO and
the C0 ECO, their hand-offs, ran the sign-off command on the three levels and then every own check.

.. code-block:: text

   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ivr_c0 (not signed off): 1 passed; failed: design, bench, coverage, mutants, gatesim, ...

The C0 sign-off could not run: ``build/ivr_c0/design.json``, which its configuration names, was
built only later by ``bench_c0``, so every check but lock stopped with "there is no file
build/ivr_c0/design.json". The build step of ``make signoff`` now makes ``c0_design`` first
(mk/signoff.mk). For the same reason ``handoff_c0_check`` failed on its Liberty comparison, which
reads C0's sign-off timing. The clean run was not repeated, and ``signoff run --release`` was run on
no level. A whole ``signoff run signoff/ivr_c0.toml`` on the build of 15d1e5f gave 28 passed,
failed electrical (transitions and port buffers, since changed) and record (no row).

Own checks, from the run's summary:

.. code-block:: text

   scan_check: PASS, 8 chains, 11245 flops, 2051 bits compared, 0 mismatches, 115 flops outside the chains (95 spare flops, 20 synchronizer stages)
   clock_check: PASS, insertion delay 304.6 ps at SS (limit 350), skew 41.7 ps at SS, the worst of 3 corners (limit 80)
   cell_check: FAIL (utilization), SLVT 8.1% at final (limit 28%), hold buffers 2.91% of cell area at final (limit 10%), utilization 50.2% at the floorplan (target 52 +- 1%)
   floorplan_check: PASS, 6841 passed, 0 failed (utilization, keepouts, pins, macros, chains, layers, spares)
   eco_count: PASS, changed 543 of 64082 (0.85%, limit 4%), hold buffers 2.93% of cell area (limit 10%)
   handoff_check: PASS; handoff_b0_check: PASS
   reset_paths, reset_paths_b0, reset_paths_c0: PASS, worst 472.8 ps (core_rst_n to res_tvalid) against 888 ps
   scan_check_c0: PASS, 115 flops outside the chains (1 C0 sticky flop, 92 spare flops, 22 synchronizer stages)
   reset_check_c0: PASS
   handoff_c0_check: FAIL (no C0 sign-off timing); mask_compare: PASS, base layers unchanged; changed: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   bench_c0: PASS
   equiv final, eco_b0_equiv: PASS, 1545 points

==========================================  ==============  ============  ============
figure (sign-off)                           limit           A0            B0
==========================================  ==============  ============  ============
setup slack, SS, 27 ps uncertainty          >= 0            +17.1 ps      +16.6 ps
hold slack, worst corner                    >= 0            +14.0 ps      +9.0 ps
power, run workload, TT                     <= 74.0 mW      67.36 mW      67.46 mW
standard-cell area                          <= 10,600 um2   10,019 um2    10,052 um2
==========================================  ==============  ============  ============

CI (``.ci/run``, 10 steps, the C0 lock, design and bench checks among them) passed in a fresh clone
of e8ddec9 with an empty HOME in 925 s on 4 threads, beside this run.
