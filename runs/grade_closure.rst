First build of the 1.25 GHz grade
=================================

The grade was built at commit 851739b, its RTL and its layout settings (``make handoff_1g25`` in
the main build folder, pinned to 8 threads), and judged there by a whole sign-off run, ``signoff
run signoff/ivr_1g25.toml``. Its own checks ran on the same build at b785770, which changes only
the scan check's list of flops outside the chains.

Sign-off
--------

.. code-block:: text

   FAIL  goals        5 of 6 items passed
           fail cell_area_um2: 11613 (at most 11100)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ivr_1g25: run once with --record, and commit it
   figures: bench_tile_cycles=768 synth_cells=53311 die_area_um2=41580 core_area_um2=40611
            cell_area_um2=11613 power_mw=78.898 period_ns=0.8 setup_slack_ns=0.019726
            hold_slack_ns=0.005552
   SIGNOFF FAIL ivr_1g25 (not signed off): 27 passed; failed: goals, record

Every other check passed: lock, size, placement, structure, design, equivalence, crossings, LVS,
parasitics, electrical, slack (48 items, both modes, three corners), corners, coverage, grid,
exceptions, constrained, clocks, sdc, bench (16 items), macros, routing, power, RTL, IR, gate-level
simulation (24 items), DRC (no violation in the 89 windows drawn) and mutants. The record check
fails in every run without ``--record`` until the grade's row is written by the clean run.

================================  ===========  ================  ==============================
figure                            limit        grade             C0 RTL, released settings
================================  ===========  ================  ==============================
setup at SS                       >= 0         +19.7 ps          +14.7 ps
hold, worst corner                >= 0         +5.6 ps           +12.2 ps
worst data transition, SS         80 ps        70.7 ps           not read
clock-pin transition (sign-off)   50 ps        27.5 ps           34.7 ps
insertion delay, SS               350 ps       242.2 ps          237.1 ps
skew                              80 ps        21.6 ps           22.0 ps
port registers from the mean      40 ps        10.2 ps           10.9 ps
static IR drop                    2%           0.51%             not run
power at the workload, TT         83.0 mW      78.90 mW          not run
standard cells                    75,000       72,661            70,041 (flow)
standard-cell area                11,100 um2   11,613 um2        10,742 um2 (flow)
================================  ===========  ================  ==============================

The right column is the trial of run record "Trial of the C0 RTL at 800 ps", whose sign-off run
judged slack, electrical and clocks only.

Own checks
----------

.. code-block:: text

   scan_check: PASS, 8 chains, 13101 flops, 2051 bits compared, 0 mismatches, 122 flops outside the chains
   reset_check rtl: PASS; reset_check netlist: PASS
   clock_check: PASS, insertion delay 303.7 ps at SS (limit 350), skew 41.0 ps at SS, the worst of 3 corners (limit 80)
   cell_check: PASS, SLVT 5.4% at final (limit 28%), hold buffers 1.02% of cell area at final (limit 10%), utilization 51.9% at the floorplan (target 52 +- 1%)
   floorplan_check: PASS, 6859 passed, 0 failed (utilization, keepouts, pins, macros, chains, chain_ends, layers, spares)
   reset_paths: PASS, 6 paths within 800 ps at SS with extracted parasitics, worst 750.8 ps (core_rst_n to res_tvalid)
   equiv final: PASS, 1545 points, registers 13138 in the RTL and 13854 in the netlist
   handoff_check 1g25: lef, gds, netlist and the Liberty of SS, TT and FF PASS
   bench_1g25: 12 runs BENCH PASS, tile_cycles 768
   commit_window: PASS, 34 COMMITs with a command offered at core edges -4 to 12, 2 taken at the last edge before the copy
   commit_window_fails: PASS, the test fails on the copy for a mixed configuration

The first scan check failed on five flops outside the chains with no reason: the gate registers
of the core handshake outputs, which carry the synchronized reset's asynchronous clear and have no
scan twin in the kit. They are now listed with their reason (b785770).

The cell area
-------------

The grade misses its area goal by 513 um2 (4.6%). By stage (``make cell_check_1g25``):

=============  ===========  ===========
stage          cells        area
=============  ===========  ===========
synthesis      53,311       8,231.1 um2
place          53,311       9,186.1 um2
spares         55,670       9,447.7 um2
detail_place   69,685       10,606.4 um2
cts            71,540       11,489.7 um2
final          72,661       11,613.2 um2
=============  ===========  ===========

Against the routed trial of the C0 RTL (10,742 um2), logic and flops grew by 732 um2, almost all
of it the 1,860 flops that the grade's RTL adds (the band register's 768, the pin registers and
the store's third queue entry, the copies of the rotate amount, the enables, the lookup keys, the
progress reports, the walk line and the read pointer), each a scan flop of 0.3645 um2. The slew
buffers grew by 204 um2 (14,112 against 12,167, with the repairs aimed at 72 ps instead of 90 ps),
while the hold cells fell by 294 um2 with the repair by branch. The outline was sized for this
area; the estimate of the specification left about 30 um2 at its upper end.

Other findings
--------------

- The flow's own report after the routed repair read -1.2 ps of hold at FF in the shift mode, at
  ``scan_out[0]`` from the last flop of chain 0, an ``apb_clk`` register, against the mean
  ``core_clk`` arrival (177.6 ps against 54.8 ps at FF); its branch repair left that endpoint one
  delay cell short. Sign-off timed the same path within its hold limit.
- The mutation check passed with two survivors among the control mutants: mutant 93, as in the
  released levels, and mutant 108, ``walk_active`` stuck at 1 in ``walk_active && hit[s]`` of the
  grade's allocator (``rtl_1g25/ivr_seq_lines.sv``).
- The reset paths now pass through the clear arcs of two registers, the synchronizer's and the
  output gate's, and reach ``res_tvalid`` in 750.8 ps of the 800 ps bound.
- The progress pins carry 4.5 to 8.0 fF in the SS view, against 5.0 to 11.9 fF in A0 of release
  1.2: each report bit feeds the four copies of its pin register.

A first attempt at the area
---------------------------

Of the 14,112 slew buffers at the routed repair, 4,688 (509 um2) serve scan flop outputs, mostly
``SDFHx1`` with three to ten loads on about 17 um of net, 3,538 (452 um2) serve ``INVx1`` drivers,
and 4,408 (322 um2) serve ``FAx1`` outputs, for which the kit has no stronger size. The repair after
legalization resized 2,203 drivers and buffered the rest, while a size step of a scan flop costs
0.015 um2 against 0.073 um2 for the smallest buffer. A step ahead of that repair gave every flop
and inverter over 72 ps the smallest stronger size that meets it, in a build of its own from the
grade's netlist to the routed repair (worktree at b785770, not committed):

=========================================  ===========  =========  ============  ===============
build, routed repair                       cell area    instances  setup at SS   hold FF, shift
=========================================  ===========  =========  ============  ===============
as built (851739b)                         11,603.0     72,428     +8.0 ps       -1.2 ps
flops and inverters sized first            11,458.1     68,737     +25.7 ps      -10.1 ps
flops only sized first                     11,561.1     70,409     +21.2 ps      -6.3 ps
=========================================  ===========  =========  ============  ===============

The sizing saves 145 um2, a third of the miss, and breaks the hold of the shift mode at
``scan_out[0]``: the last flop of chain 0, now stronger and without its slew buffer, reaches the pin
earlier, and the repair stops five delay cells short. It was not adopted. The flop that drives an
output port should be left out of the sizing; that build was not run. About 360 um2 would remain,
which points at the register copies of the RTL and at the adders' buffers. The flow's setup at SS
after the routed repair reads +8.0 ps here against +19.7 ps at sign-off.

Attempts 2 to 4 at the area
---------------------------

Each attempt is a build of its own from the stage before the change, pinned to 8 threads, through
the routed repair; the figures are the flow's own (``route_eco/metrics.txt``, extracted parasitics,
SS for setup, FF for hold in both modes).

==============================================  ===========  =========  ===========  ===============
build, routed repair                            cell area    instances  setup at SS  hold FF, shift
==============================================  ===========  =========  ===========  ===============
as built (851739b)                              11,603.0     72,428     +8.0 ps      -1.2 ps
2: flops and inverters sized, port drivers      11,582.4     73,375     +28.0 ps     -1.5 ps
kept
3: setup repair gives spare slack for area      11,717.3     73,663     +14.5 ps     +1.0 ps
4: setup repair on failing paths alone          10,979.3     72,723     +4.5 ps      +10.0 ps
==============================================  ===========  =========  ===========  ===============

Attempt 2 is attempt 1 with the drivers of an output port, directly or through one buffer, left at
their size. It sized 5,518 scan flops and inverters before the slew repair, left 659 to it, and
ended the placement 164 um2 smaller than the build of 851739b (10,442.8 um2 against 10,596.2). The
tree stage then took the saving back: after it the two builds differ by 2 um2. Its log shows why.
The setup repair after the tree sized 40,975 cells of the build of 851739b, 18,320 of them up,
and the router states that before detailed routing it sizes every cell together, most of them on
paths that met. The first run of attempt 2 also stopped in the hold repair by branch, on a pin
whose setup slack read as infinite; that repair now reads such a slack as a large number.

Attempt 3 keeps the full sizing and lets the repair give slack beyond its margin for area and
power, the router's own setting for that. It grew by 114 um2 and lost setup, and was dropped.

Attempt 4 limits the setup repair after the tree and on the routes to the cells of failing paths
(``setup_repair_failing_only`` in ``flow/settings_1g25/``, which the router's hooks turn into its
option, tools/README.rst). The tree stage now ends 110.9 ps short at SS, about as placement did, and the
repair on the global routes closes it to +16.8 ps, resizing 384 cells (222 of them up). The grade ends at
10,989.5 um2 at final (``make cell_check_1g25``), 110 um2 inside its goal and 624 um2 under the
build of 851739b, and the shift-mode hold at ``scan_out[0]`` now meets the flow's 10 ps margin. A
build at f5c2e0c, where the option comes through the hooks, gave the same DEF byte for byte.
A sign-off run on that build with ``--only`` slack, electrical, corners, routing, power, IR,
placement, size, crossings, exceptions, clocks and goals passed each check but goals, which
measured 10,989 um2 against at most 11,100 and failed only on the tile cycles that the bench, left
out, would give: setup +9.5 ps at SS, hold +5.6 ps, 77.50 mW. The grade's own checks passed on it
too, except the read-back of the hand-off's Liberty, which needs a whole sign-off run's timing and
was not run there. The setting is adopted; the whole sign-off of the grade is in the clean run of
release 1.3.

The grade in the clean run of release 1.3
-----------------------------------------

The clean ``make signoff`` of 9fb720e built the grade to the same final DEF as the build of
attempt 4 and gave SIGNOFF PASS ivr_1g25 with 28 checks and every goal met: setup +9.5 ps, hold
+5.6 ps, worst data transition 71.8 ps, clock transition 29.5 ps, insertion 241.8 ps, skew
25.1 ps, port registers 12.4 ps from the mean, IR 0.539%, 77.50 mW, 72,956 cells in 10,989.5 um2.
Every own check of the grade passed there (run record "Release 1.3: clean make signoff").

Slew buffers at placement
-------------------------

The slew buffers of the grade are those that the repair after legalization adds in the detailed
placement stage, aimed at 72 ps (10% under the 80 ps limit, ``slew_margin`` in the grade's
placement settings). In the grade's build of the clean ``make signoff`` of 9fb720e it added 13,974
(``load_slew*``, 1,167.7 um2, 19% of the 72,956 cells), and 14,479 stand in the final netlist. The
first repair found 12,011 nets over the aim, resized 2,203 cells and inserted 13,812 buffers on
11,225 nets; the second, after legalization again, inserted 162 more (the router's lines are in
tools/log_excerpts/slew_repair_1g25.txt).

Each buffer was traced back through the buffers ahead of it to the cell that drives its tree, in
the database of the detailed placement stage. That driver's net was then read in the database
before the repair (after spares, with its placement parasitics) and in the synthesized netlist,
timed by synthesis with its own wire estimate. The figures are medians over the drivers of a kind.

===========  =======  ========  =======  =======  =======  ==============  =============
driver       buffers  area um2  nets     fan-out  net box  placed          synthesis
===========  =======  ========  =======  =======  =======  ==============  =============
flop         4,727    389.6     4,137    5        16.2 um  100 ps, 6.3 fF  67 ps, 3.6 fF
full adder   4,411    321.6     4,411    1        1.3 um   84 ps, 2.0 fF   88 ps, 2.1 fF
inverter     3,563    334.8     1,973    6        16.6 um  107 ps, 10 fF   91 ps, 8.3 fF
other logic  819      73.5      666      3        39.4 um  131 ps, 9.4 fF  59 ps, 2.7 fF
buffer       437      46.6      149      35       36.6 um  104 ps, 31 fF   107 ps, 33 fF
input port   17       1.6       12
total        13,974   1,167.7   11,348
===========  =======  ========  =======  =======  =======  ==============  =============

No buffer serves a half adder, because the fractional drives, among them the kit's only half
adder, are barred in synthesis, and none serves a macro output. Of the flop drivers, 3,788 are
``SDFHx1`` and 99% carry the scan input of the next flop in their chain. The 4,411 full adder
outputs belong to 2,737 ``FAx1`` cells, and 3,883 of them drive a single input of another
full adder.

Three things left these nets over 72 ps in the synthesized netlist:

- Synthesis reads the 80 ps limit of the grade's constraints, but raises any design transition
  limit under about 102 ps to that figure. On the grade's inputs a limit of 72 ps or of 30 ps, set
  after the constraints, gives the released netlist byte for byte. On the C0 RTL at 888.9 ps every
  limit tried from 30 to 101 ps gave the same netlist, and 103 ps a different one. At 800 ps, 72 and
  95 ps gave the same. Synthesis does not hold every net even to its raised limit. Timed by
  synthesis itself, the grade's netlist holds 7,863 nets over 80 ps and 9,862 over 72 ps, and the
  buffer trees that it built (the buffer row) already stand at 107 ps.
- Synthesis maps the flops to ``DFFHQN`` without a scan input and knows nothing of the chains.
  The swap to ``SDFH`` and the stitching by location add a scan input pin and a chain wire to
  every flop output (13,092 of them), so the repaired flop nets grow from 3.6 to 6.3 fF and from
  67 to 100 ps. Its wire estimate (0.19 fF a sink and 0.16 fF a micron of a rough placement) also
  falls short on the long nets of other logic, 2.7 fF against 9.4 fF over a 39 um box.
- The kit has one full adder, ``FAx1``, whose outputs reach 84 to 88 ps into the 1.6 to 1.9 fF
  of a single full adder input 1.3 um away. Synthesis counts such a carry-save row as within its
  raised limit, and neither it nor the layout tool can size the cell, so each such output gets a
  buffer. Synthesis's own estimate of the grade's latest path shows the same:

.. code-block:: text

   arrival      load      slew  pins  cell
   155.599    1.7854    75.738     1  FAx1_ASAP7_75t_SL (_061097_)
   226.612    1.8706    81.184     2  FAx1_ASAP7_75t_SL (_061098_)
   419.986    1.7166    88.465     1  FAx1_ASAP7_75t_R (_090182_)

The inverters are mostly ``INVx1`` at fan-out 6, which synthesis saw at 8.3 fF and 91 ps, inside
its raised limit. No setting of the transition limit can therefore aim the grade's synthesis at
72 ps. What synthesis offers instead was measured on the derivative (run record "Synthesis of
the square derivative"). The grade stays as released.
