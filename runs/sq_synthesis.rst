Synthesis of the square derivative
==================================

The derivative synthesizes the C0 RTL at 888.9 ps under ``constraints/ivr_sq_func.sdc``, A0's
clocks and port budgets under the B0 limits (80 ps data and 50 ps clock transitions, ports driven
by ``BUFx4`` with 10 fF loads). Its placement repairs data slews to 72 ps as the grade's does, and
the grade's slew buffers are the figure to beat.

Cause
-----

The grade's slew buffers were traced to their drivers in run record "First build of the 1.25 GHz
grade", section "Slew buffers at placement". Synthesis reads the 80 ps limit but raises any design
transition limit under about 102 ps to that figure, so neither 80 ps nor the repair's 72 ps ever
steers it. It maps the flops without their scan input and never sees the scan load and chain wire
that stitching adds to every flop output. The kit's one full adder, ``FAx1``, reaches 84 to 88 ps
into a single full adder input and cannot be sized.

The synthesis settings that bear on transitions and loads were tried on the C0 RTL under the
derivative's constraints. Each netlist was laid out from the floorplan through the detailed
placement stage, where the slew repair runs. Synthesized area is that of the standard cells.

==========================================  ======  ========  ============  =========  ==========
synthesis setting                           cells   area um2  slew buffers  their um2  placed um2
==========================================  ======  ========  ============  =========  ==========
as released                                 50,626  7,567.8   11,729        1,011.2    9,620.6
wire estimate x1.5                          50,430  7,597.8   11,745        999.9      9,633.4
wire estimate x2                            51,722  7,697.6   11,073        941.8      9,671.0
wire load of 0.5 fF a sink                  50,227  7,570.3   12,026        1,017.8    9,625.6
wire load of 1.0 fF a sink                  50,956  7,677.9   11,364        968.3      9,678.8
buffer trees for register pins from 4 pins  50,571  7,575.8   11,750        1,007.6    9,615.2
wires estimated in A0's floorplan           49,823  7,538.4   12,150        1,035.6    9,615.2
full adder barred                           56,503  8,398.8   8,544         768.2      10,206.5
``INVx1`` barred                            52,463  8,027.5   9,404         831.6      9,877.4
flops at x2 and up                          50,905  7,741.5   9,786         852.3      9,636.5
flops at x2 and up, ``INVx1`` barred        50,147  7,921.8   9,738         851.0      9,789.1
fan-out limit of 8                          54,326  7,897.3   -             -          -
capacitance limit of 4 fF                   64,735  9,095.2   -             -          -
2 fF on every register output               63,404  8,536.7   -             -          -
==========================================  ======  ========  ============  =========  ==========

A transition limit of 30 to 101 ps gives the released netlist byte for byte (30, 72, 85, 90, 100
and 101 ps were run), and limits of 103 to 400 ps give smaller netlists (50,480 to 48,196 cells). The settings without
a layout were dropped on their synthesized figures.

Wider wire estimates and per-sink loads move a few hundred buffers at most, about the spread of
any two layouts of nearly the same netlist (3,521 to 3,706 flop buffers, 2,884 to 3,659 full adder
buffers among the settings that leave those cells alone). Barring the full adder or ``INVx1``
removes their buffers but costs more cell area than it saves. A load set on the register outputs
in the constraints ended the clock gating (535 gates became 2). Only the flops at x2 and up remove a class of buffers at no cost in area.

Change
------

``tools/synth.tcl`` takes ``-min-flop-drive N``, off unless given, which bars the flops under drive
``xN`` (``DFFHQNx1`` for N = 2). Without the argument the script gives the released netlists byte
for byte. The released and the changed script, both with ``-threads 4`` in a worktree of 7e57245,
gave the same netlist and register record on the grade's inputs (SHA-256 c755e0c6, the grade's
synthesized netlist of the clean run of release 1.3) and on A0's (8eb98a22, A0's netlist of that
run), and the same netlist for the C0 RTL under the derivative's constraints.

The derivative's synthesis should run as the make variables put it::

   $(SYNTH_RUN) -out build/ivr_sq/synth -sdc constraints/ivr_sq_func.sdc -min-flop-drive 2 RTL...

with the files of the derivative's design description, at present the patched C0 RTL with
``build/ivr_c0/rtl/ivr_pkg.sv`` first.

Result
------

Both netlists were laid out with the released flow at 7e57245 on A0's outline and floorplan, with
the derivative's constraints and the grade's settings (repairs aimed at 72 ps), 8 threads, through
the detailed placement stage and the clock tree stage. The global placement stage repairs nothing,
so the buffers are counted in the detailed placement stage's netlist by their names
(``load_slew*``) and in its log.

===============================================  ============  =====================
figure                                           as released   ``-min-flop-drive 2``
===============================================  ============  =====================
synthesized cells                                50,626        50,905
synthesized area (standard cells)                7,567.8 um2   7,741.5 um2
slew buffers added after legalization            11,729        9,786
their area                                       1,011.2 um2   852.3 um2
cells after the slew repair                      64,370        62,706
cell area after the slew repair                  9,620.6 um2   9,636.5 um2
worst slack after the slew repair, SS            -159.4 ps     -209.8 ps
total negative slack after the slew repair       -10,169.6 ps  -6,218.3 ps
worst slack of global placement                  -965.2 ps     -590.8 ps
cell area after the clock tree stage             9,913.0 um2   9,901.4 um2
worst slack after the clock tree stage, SS       -147.3 ps     -224.8 ps
total negative slack after the clock tree stage  -13,451.5 ps  -8,486.7 ps
===============================================  ============  =====================

As released, the repair found 9,489 nets over the aim and inserted 11,575 buffers on 8,840 nets,
then 154 more; with ``-min-flop-drive 2`` it found 7,715 and inserted 9,694 on 7,162 nets, then 92
more (the router's lines are in tools/log_excerpts/slew_repair_sq_synthesis.txt).

By driver, the flops lose 1,513 of their 3,521 buffers (285.3 to 170.5 um2), while the inverters
(3,418 and 3,307), full adders (3,217 and 3,060), other logic and synthesized buffers stay within
the spread of the layouts. The flops grow by 161 um2 in synthesis, so the cell area is the same
within 16 um2 at placement and 12 um2 after the tree. The total negative slack falls by 39% after
the slew repair and by 37% after the tree, and the worst slack is 50 to 77 ps worse. After the
tree the worst paths of the released netlist end at ``u_seq.u_read.credits_full`` and
``u_seq.u_lines.state`` (-147.3 and -142.0 ps), and those of the ``-min-flop-drive 2`` netlist at
``res_tvalid`` behind the core reset synchronizer (-224.8 ps) and at
``u_resid.u_cost.residual[3]`` (-206.2 ps). Across the settings that leave the flops alone the
worst slack after the slew repair spread from -106.0 to -205.6 ps, so one layout of each does not
show whether the flops cost slack. ``make equiv_synth`` on the ``-min-flop-drive 2`` netlist,
against the C0 RTL, passed (1,553 points, 11,803 registers in the netlist).

The derivative's target of a few slew repairs is not met by synthesis: about 9,800 buffers remain,
of which 3,060 serve full adder outputs that no setting can strengthen at a gain, and 3,307
serve inverters, mostly ``INVx1``, whose slews synthesis sees inside the limit that it holds.

Not measured
------------

The derivative's own outline, pins and floorplan, routing, hold, the shift mode, power and
sign-off were not run, and each netlist was placed once, with the flow's one seed. Placement on A0's outline stands in for
counting slew buffers only. The builds are kept in ``/var/cache/ivr-h-synth/build``: ``sq_base``
(as released) and ``sq_dff2`` (``-min-flop-drive 2``), the other settings as ``sq_*`` beside them,
and their synthesis runs as ``x_*``.
