C0 metal-only ECO
=================

C0 adds STATUS bit 6, COMMAND_ERROR, and reads the ID 0x49565202, in metal alone on the base
layers of B0. ``make eco_c0`` resynthesizes the patched RTL, finds the cones that differ from B0,
maps them again onto the spare kinds, connects spares in the routed B0 database and routes the
touched nets again (specification, section C0 stepping). The figures below are from the build of
commit 0c24527, which the clean ``make signoff`` of that commit rebuilt with the same result (Release
1.2: clean make signoff), unless a line names another build.

Cones that differ
-----------------

The resynthesized netlist has 13,337 compare points and B0 13,334. Of the 5,669 whose cone differs
in structure from the A0 synthesis netlist, three outputs differ in value, and three registers are
new (``build/ivr_c0/cones/cones.rpt``)::

   differing points: 3
     differs port apb_prdata[0]
     differs port apb_prdata[1]
     differs port apb_prdata[6]
   added points: 3
     added u_regs.u_apb.u_command_error_sync.stage1$_DFF_P_ D
     added u_regs.u_apb.u_command_error_sync.stage2$_DFF_P_ D
     added u_seq.command_error$_SDFFE_PP0P_ D

Equivalence checking of the B0 netlist against the patched RTL was tried first to find them. It
paired the registers through the A0 synthesis hints, which no longer fit, and reported 12,162
differing points, so the cones are found by structure and simulation instead, and the sign-off
equivalence check proves the result.

Mapping and placement
---------------------

The first ECO took the three output cones whole: 139 gates of the read multiplexer, spread over
the spares of the register unit. Transitions then broke the 80 ps limit on 90 pins at SS, and two
outputs lost their port buffers (partial sign-off, build of 21:15). Each differing output now keeps
its B0 cone and is corrected by the difference of the new and old cones, which mapping reduces to
the decode of a read of ID or STATUS. The mapped patch holds 83 gates at LVT (``tools/c0_map.tcl``,
``build/ivr_c0/map/cells.rpt``):

=============  =====
cell           count
=============  =====
NOR2x1         27
NAND2x1        22
INVx1          13
AOI22x1        7
OAI22x1        6
INVx2          5
XNOR2x1        3
=============  =====

with the three registers on two DFFHQNx1 spares and one SDFHx1 spare (SE and SI stay on the
cluster's tie-low net). 30 spare buffers take patch nets longer than 15 um, or more than 6 um of
new branch on a B0 net, two spare inverters give cone inputs from inverted copies of their nets,
and the transition repair of ``flow/eco_c0.tcl`` found one more spare buffer within its 6 um
reach. ``build/handoff_c0/spares_used.txt`` lists every spare with its place and nets. The new
registers hang on ``clknet_leaf_69_core_clk`` (sticky flag) and ``clknet_leaf_3_apb_clk`` (both
synchronizer stages), leaves within 10 ps of the median arrival of their clocks.

The ECO changes no instance: the script stops if a cell was added, removed, moved or resized, and
sign-off's ``frozen`` check holds base_layers, pins, pin_order, outline, ports and the clock tree
except the three spare flops. 198 nets were routed again (``build/ivr_c0/nets_rerouted.txt``).

Masks
-----

``make handoff_c0`` compares every layer of the C0 GDS with B0 (``changed_masks.txt``). Every base
layer and M1, the cells' own M1 included, is unchanged; V1 to M7 changed; V7, M8 and M9 did not.
The incremental router does not hold the untouched nets: the ECO removes and redraws the wires of
the touched nets only, and the router may move others to make room, which is why M6 and M7 appear
in the list. The nets of B0 were not made special or spliced from a scratch session, as the plan
describes.

Results
-------

============================  ==================  ============  ============
figure                        limit               B0            C0
============================  ==================  ============  ============
setup WNS, SS                 >= 0                +16.6 ps      +17.4 ps
hold, worst corner            >= 0 at 10 ps       +9.0 ps       +9.0 ps
data transition, SS           80 ps               met           25 pins over
spare cells used                                                119 of 1,374
nets routed again                                               198
============================  ==================  ============  ============

Transitions at SS stay over the limit on 25 pins of the patch, worst 98.2 ps at
``spare_012_oai22x1_0/B2`` (partial sign-off of the build of 13d2fa9; TT and FF pass). Three
attempts were made: buffers on long nets chosen by length, a repair by the timer's slews with spare
buffers only (unbounded, it took buffers far from the nets and the misses grew from 51 to 219 pins by
the flow's estimate; bounded to 6 um it found no free buffer), and the correction of the outputs on
their B0 values, which took the patch from 143 to 119 spares and the misses from 90 to 25 pins. The
misses lie on the command-error cone, which joins the command pins at the south edge and the
committed picture size in the register unit, about 70 um apart, with x1 gates and register
outputs of x1 drive, and the spare buffers near it are all in use. The miss is listed in
signoff/pending.

B0's figures are from the clean run's B0 sign-off; C0's setup and hold from a partial sign-off
(``--only electrical,slack``) of the build just before 13d2fa9, whose ECO differed only in how cone
inputs avoid hold buffers. The clean run's C0 sign-off did not run (Release 1.2: clean make
signoff).

Not checked: the timing of C0's views against those of B0 arc by arc.
