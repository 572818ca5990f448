Trial of the C0 RTL at 800 ps
=============================

The released C0 RTL was synthesized and placed with the 1.25 GHz grade's constraints, before any
change of the RTL, to find which paths the grade must cut. The run used the grade's functional
constraints (800 ps, 27 ps setup uncertainty, 5% derates, the grade's port budgets), scan flops
swapped in, the inferred clock gates, the scan chains stitched and the spare cells placed, and the
released layout settings. Timing is the slow corner of the legalized placement (stage
``detail_place``) with estimated wires and an ideal clock, as the flow reports it.

Run: ``make detail_place_1g25`` with ``rtl_1g25/`` empty, build folder of its own; the endpoint list
is ``flow/path_ends.tcl`` and the classes come from ``scripts/path_classes.py``.

Result
------

========================  =========
Figure                    Value
========================  =========
WNS                       -110.1 ps
TNS                       -15,458 ps
Failing endpoints         540
Hold (ideal clock)        -8.6 ps
Instances                 64,127
Cell area                 9,641.9 um2
========================  =========

Synthesis itself estimated the layout at 1 ps to spare, but its own worst register path, from
``u_seq.u_cmd.alloc_strip`` to ``u_seq.u_read.u_luma.state``, read -181 ps with ideal wires.

Failing endpoints by class
--------------------------

Endpoints with less than 40 ps of slack (5% of the period), those that fail, and those that fail by
more than 40 ps:

==========================  =========  =======  =========  =========  ========
Class                       Below +40  Failing  Below -40  TNS (ps)   Worst
==========================  =========  =======  =========  =========  ========
Progress compare and grant  141        126      77         -5,955     -110.1
Port paths                  27         3        1          -118       -102.8
Interpolator                421        147      24         -3,186     -70.5
Command and handshake       108        57       14         -1,611     -65.4
Read cycle                  134        80       15         -2,009     -63.0
Clock-gate enables          119        53       1          -693       -48.8
Fetch and cache write       289        63       30         -1,696     -48.4
SAD and cost                23         8        0          -130       -37.9
Other                       13         3        0          -62        -28.3
Scan ports in func          0          0        0          0          \>40
Crossings                   0          0        0          0          \>40
==========================  =========  =======  =========  =========  ========

Worst path of each class:

- Progress compare and grant: ``u_seq.u_lines.report_row[0][3]`` to ``u_seq.u_lines.state[8][0]``.
  The registered report row fans out to every line slot through four buffers (240 ps to the
  slots), and the compare and grant take another 480 ps.
- Port paths: ``u_core_reset_sync.stage2`` to ``cur_tready``. The synchronized reset reaches the
  output's reset gate at the end of its whole distribution tree (476 ps against 373 ps).
- Interpolator: ``u_interp.g_column[6].u_filter.g_saved[0].vector[4]`` to
  ``u_interp.g_pair[2].vertical[4][10]``, the vertical results' fan-out to the lanes and the
  adder levels in one cycle.
- Command and handshake: ``u_seq.u_cmd.luma_cand_index[1]`` to ``u_seq.u_cmd.u_luma_job.y_a[12]``,
  the job's address arithmetic behind the candidate select.
- Read cycle: ``u_seq.chroma_x_limit[3]`` to ``u_xbar.cwin_data[86]``, the chroma edge select. The
  SRAM paths themselves pass at placement with an ideal clock: ``u_cache.g_luma[3].u_bank.u_ram``
  to ``u_xbar.lwin_data[38]`` has 19.6 ps (240 ps clock-to-output, 474 ps of rotate and select),
  and the chroma banks 87.4 ps.
- Clock-gate enables: ``u_seq.u_lines.walk_column[2]`` to a clock gate's enable.
- Fetch and cache write: ``u_seq.u_read.chroma_turn`` to ``u_seq.u_fetch.queue_data[0][66]``, and
  ``u_seq.u_fetch.capture_id`` to ``u_cache.write_data``.
- SAD and cost: ``u_resid.u_banks.select_2[2]`` to ``u_resid.u_cost.residual[3][7]``.

Scan ports in the functional mode and the crossings have more than 40 ps at placement with an ideal
clock. The scan output path ``scan_out[0]`` has 113.9 ps against its 360 ps bound here, and is
judged again once the clock tree is built.

The same netlist routed
-----------------------

The trial went on through the clock tree and routing with the released settings (``make
final_1g25``). The repairs after the tree (setup, then hold) took the placed miss up: the flow's
own report after the routed repair reads +15.4 ps at SS (its 15 ps margin) and +12.3 ps of hold at
FF, with 70,041 instances and 10,742 um2 of cells. A partial sign-off run on that layout (``signoff
run signoff/ivr_1g25.toml --only slack,electrical,clocks`` with the trial's build folder) passed all
three groups:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.8 setup_slack_ns=0.014727 hold_slack_ns=0.012196

Insertion delay was 237.1 ps at SS, skew 22.0 ps, port skew 10.9 ps and the worst clock-pin slew
34.7 ps. The plan's expected miss of about 72 ps at 800 ps did not appear after routing, because
placement here leaves the netlist alone and the repair after the tree sizes and buffers the failing
paths; the cost is in cells and area. The scan output path of class 5 also passed with the chains
as the released stitch orders them.

What follows
------------

The SRAM paths passed once routed as well: the worst luma bank reached ``u_xbar.lwin_data[69]``
with 51.8 ps to spare, its clock 23 ps later than the window register's, and the chroma banks with
129.8 ps (the layout tool at SS on the routed trial, with its extraction).

The grade's changes are made at the RTL all the same, class by class, until the placed miss is
within 40 ps, so that the repairs after the tree do not carry the closure, and for the function that
the plan asks of the grade: the command register's valid bit in ``core_idle``, and port registers
at their pins. The band register of the read cycle stays as the plan has it, since the tree of the
grade has no designed offset at the macros and the read cycle is the block's main path in every
later change. The interpolator, the port paths and the command path take the plan's changes. Two
classes were not foreseen and need changes of their own: the progress compare and grant, whose
report row must reach the slots without a buffer tree, and the fetch path into the cache write
data.
