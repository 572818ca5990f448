Sign-off of the mended RTL
==========================

Every level was laid out again on the RTL that mends the three faults seen after release 1.4
(runs/tb_stride_and_stale.rst, runs/fill_bank_skew.rst) and signed off again, one sign-off run at a
time, each with ``--record`` and 10 threads.

Runs
----

A first clean ``make signoff`` of commit e563df7 was stopped during A0's sign-off run: its A0
detailed placement failed ``make floorplan_check`` (the channel between luma banks 0 and 1 26%
full against 25%), so A0's placement now fills the pin channels to 15% (66e8ec8). A second clean
``make signoff``, of 66e8ec8 in a fresh clone with ``build/`` empty, gave SIGNOFF PASS at A0, but
its build stopped at the C0 ECO, whose routing found no access point to the output of an XNOR2
spare of cluster 92 at the west edge, and its B0 run failed the frozen check, whose
list of resized clock buffers was that of the old base. The same build showed the grade's reset
assertion at 1,165.6 ps against 800 ps and, after that was mended, one net at 83.4 ps against
80 ps at sign-off. Those runs were stopped, and the changes below were made.

- 1f1f671: the grade's handshake gate registers are cleared straight from ``core_rst_n``.
- 6a8249e: C0's ECO leaves out the two XNOR2 spares of cluster 92; the grade repairs slews once
  more after detailed routing.
- 08bea93 and 047d23a: B0's and C0's sign-off configurations name the cells that their ECOs
  changed on the new base, and B0's change share counts against the new A0's 64,326 cells.

The final build is a fresh clone of 6a8249e with ``build/`` empty (``make handoff eco_b0
handoff_b0 eco_c0 c0_design handoff_c0 grade_design handoff_1g25 sq_design handoff_sq``, 21
minutes), brought to 08bea93 before B0's run and to 047d23a before C0's, which change only
sign-off configurations and records. Its A0 DEF, netlist and SPEF equal those of the second clean
run byte for byte (SHA-256 4629d104, 753874c6, cadff32d), and a layout compare finds the same
geometry in both GDS files, which differ only in their headers, so A0's verdict is that run's. B0, the grade, the derivative and C0 ran on the final build.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ivr_sq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ivr_c0 (not signed off): 28 passed; failed: electrical; not applicable: antenna,
     rebuilt, levels, faults, record

Every goal was met at every level. C0's one failure, from its run's report:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 348 s
           fail slew/func/SS: 5 pins over; worst spare_020_aoi22x1_0/A1 0.09403 ns (at most 0.08),
                spare_019_nand2x1_1/Y 0.09383 ns (at most 0.08)
           fail slew/shift/SS: 5 pins over; (the same pins)

C0's metal-only ECO connected 136 spares and routed 214 nets again, and held 69,151 nets line for
line. Its two repair rounds found 19 and 8 nets over the limit and took 20 and 2 spare cells, and the
second left seven of its nets with "no free driver helps". A second attempt with the spare choice aiming at 68 ps instead of 75 ps left
23 pins over in the flow's own report and was not kept. The miss is listed in signoff/pending.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - figure
     - A0
     - B0
     - C0
     - grade
     - derivative
   * - setup slack, SS
     - +31.8 ps
     - +21.6 ps
     - +21.6 ps
     - +17.4 ps
     - +23.8 ps
   * - hold slack, worst corner
     - +13.1 ps
     - +6.0 ps
     - +6.0 ps
     - +8.0 ps
     - +9.1 ps
   * - worst data transition, SS
     - 88.5 ps (100)
     - 74.3 ps (80)
     - 94.0 ps (80)
     - 73.1 ps (80)
     - 79.1 ps (80)
   * - standard cells
     - 64,326
     - 64,874
     - 64,874
     - 72,976
     - 67,513
   * - standard-cell area
     - 9,999.0 um2
     - 10,040.0 um2
     - 10,040.0 um2
     - 11,006.0 um2
     - 10,210.1 um2
   * - power, run workload, TT
     - 67.63 mW
     - 67.78 mW
     - 67.80 mW
     - 78.25 mW
     - 69.49 mW
   * - static IR drop
     - 0.491%
     - 0.513%
     - 0.513%
     - 0.515%
     - 0.363%

Own checks
----------

The project's own checks of ``make signoff`` ran on the final build beside the sign-off runs,
with the hand-off read-backs of the grade, the derivative and C0 run again after their levels'
sign-off runs, and A0's on the build of the second clean run. Every one passed but ``make
cell_check`` of A0, which fails on utilization at the floorplan (50.2% against 52 +- 1%, listed
since 1.1).

.. code-block:: text

   floorplan_check: PASS, 6844 passed, 0 failed
   eco_count: PASS, changed 586 of 64326 (0.91%, limit 4%), hold buffers 3.00% of cell area
   reset_paths: PASS, worst 490.3 ps (A0), 490.6 ps (B0), 496.3 ps (C0) of 888 ps
   reset_paths_1g25: PASS, 6 paths within 800 ps, worst 648.8 ps (core_rst_n to res_tvalid)
   reset_paths_sq: PASS, 6 paths within 888 ps, worst 660.1 ps (core_rst_n to res_tvalid)
   clock_check: insertion 300.8 ps, skew 42.6 ps (A0); 303.0, 41.9 ps (grade); 282.6, 47.2 ps (derivative)
   scan_check: 2049 bits (A0, C0), 2054 (grade), 2051 (derivative), 0 mismatches
   mask_compare: PASS, base layers unchanged over 47 layers (C0 against B0)
   stride_reads_all, stale_report_all, spread_two_all, stride_reads_fails, stale_report_fails: PASS
   formal_resid_banks, formal_resid_banks_selftest, walk_hit, walk_hit_fails, commit_window,
     commit_window_fails, bench_c0, bench_1g25, bench_sq: PASS

Not run: ``signoff run --release`` at any level, since C0 is open. The own checks ran with 4
threads beside the sign-off runs rather than after them.
