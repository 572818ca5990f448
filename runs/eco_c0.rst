C0 metal-only ECO
=================

C0 adds STATUS bit 6, COMMAND_ERROR, and reads the ID 0x49565202, in metal alone on the base
layers of B0. ``make eco_c0`` resynthesizes the patched RTL, finds the cones that differ from B0,
maps them again onto the spare kinds, connects spares in the routed B0 database, routes the
touched nets with every other net held, and repairs transitions in two rounds on the extracted
result (specification, section C0 stepping). The figures below are from the build of commit
2abc9a8 unless a line names another build.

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
the decode of a read of ID or STATUS.

The mapping reads the arrival of each cone input in B0 at SS (``build/ivr_c0/cones/arrivals.txt``):
the registers of the committed picture size at 337 to 371 ps, the command ports behind their port
buffers at 578 to 588 ps. Each output is required 120 ps after the latest input of its own cone.
The mapped patch holds 74 gates at LVT (``tools/c0_map.tcl``, ``build/ivr_c0/map/cells.rpt``),
against 83 when every input was taken to arrive at once:

=============  =====
cell           count
=============  =====
NOR2x1         26
INVx1          17
NAND2x1        14
AOI22x1        7
OAI22x1        7
XNOR2x1        3
=============  =====

The three registers take two DFFHQNx1 spares and one SDFHx1 spare (SE and SI stay on the
cluster's tie-low net). 30 spare buffers take patch nets longer than 15 um, or more than 6 um of new
branch on a B0 net, and one spare inverter gives a cone input from the inverted copy of its net.
The new registers hang on ``clknet_leaf_69_core_clk`` (sticky flag) and ``clknet_leaf_3_apb_clk``
(both synchronizer stages), leaves within 10 ps of the median arrival of their clocks.

The ECO changes no instance: the scripts stop if a cell was added, removed, moved or resized, and
sign-off's ``frozen`` check holds base_layers, pins, pin_order, outline, ports and the clock tree
except the three spare flops.

Routing with the other nets held
--------------------------------

The first builds routed the touched nets with the router's incremental mode on the B0 database,
which also moved wires of untouched nets. The touched nets are now routed in a scratch layout in
which the 68,526 other routed nets are special wiring, and only their wiring is spliced back
(``scripts/c0_hold_nets.py``, ``flow/eco_c0_route.tcl``). The scratch route of the first pass
took 185 nets with no detailed-routing violation. ``make handoff_c0_check`` compares the NETS
section of the B0 and C0 layouts::

   held_nets: PASS, 68788 nets held line for line, 197 rerouted

Held wires leave the patch less room. With the same patch, the worst transition after routing
rose from 102.9 to 126.8 ps by the flow's estimate, which the repair rounds below then take up.

Transition repair
-----------------

Each round reads the extracted C0 layout, and for every net over 80 ps hands the loads of the
patch to a free spare buffer or to two spare inverters of one cluster (INVx2 driving), judged by
drive resistance times estimated load and kept off nets whose setup slack would fall below 15 ps
(``flow/eco_c0_repair.tcl``). The first round took 11 spares (three buffers and four inverter
pairs) on 7 of 10 nets; the second found no spare that helps and touched nothing::

   c0 repair: net c0_edge69_buffered left, 106.7 ps by estimate, slack 13.1 ps, no free driver helps
   c0 repair: net c0__060_ left, 96.4 ps by estimate, slack 13.1 ps, no free driver helps
   c0 repair: net c0__011_ left, 68.1 ps by estimate, slack 45.2 ps, no free driver helps

Setting the repair's setup margin to 5 ps changed nothing, since the nets left have no spare that
helps within reach. 197 nets were routed again in all (``nets_rerouted.txt`` of the hand-off), and
C0 uses 119 spares: 74 gates, 3 registers and 42 buffers and inverters.

Masks
-----

``make handoff_c0`` compares every layer of the C0 GDS with B0 (``changed_masks.txt``). Every base
layer and M1, the cells' own M1 included, is unchanged; V1 to M7 changed, since the patch's own
nets use M2 to M7; V7, M8 and M9 did not.

Results
-------

==============================  ==================  ============  ================  ================
figure                          limit               B0            C0, build 13d2fa9  C0, build 2abc9a8
==============================  ==================  ============  ================  ================
setup WNS, SS                   >= 0                +16.6 ps      +17.4 ps          +15.4 ps
hold, worst corner              >= 0 at 10 ps       +9.0 ps       +9.0 ps           +9.0 ps
data transition, SS             80 ps               met           25 pins over,     8 pins over,
                                                                  worst 98.2 ps     worst 113.0 ps
untouched nets held             all                               no                68,788 of 68,788
spare cells used                                                  119 of 1,374      119 of 1,374
nets routed again                                                 198               197
==============================  ==================  ============  ================  ================

C0's figures are from partial sign-off runs (``--only slack,electrical,frozen,equiv``; frozen and
equiv passed); B0's from the clean run of 0c24527 (Release 1.2: clean make signoff). TT and FF
transitions pass.

Transitions at SS stay over the limit on 8 pins, worst 113.0 ps at ``spare_019_aoi22x1_0/B1``.
Five attempts were made:

1. Spare buffers on long patch nets chosen by length.
2. A repair by the timer's slews with spare buffers only. Unbounded, it took buffers far from the
   nets, and the misses grew from 51 to 219 pins by the flow's estimate. Bounded to 6 um, it found
   no free buffer.
3. The outputs corrected on their B0 values. This took the patch from 143 to 119 spares and the
   misses from 90 to 25 pins.
4. Repair rounds on the extracted layout, with inverter pairs as well as buffers, chosen by drive
   resistance times load and held to the setup margin. With the untouched nets held, the misses
   went from 44 pins (worst 126.8 ps) to 14 by the flow's estimate, and to 15 at sign-off (worst
   106.9 ps, build of 357f489).
5. Mapping with the B0 arrivals, which keeps the late command fields near the sticky flop. This
   gave 8 pins at sign-off, worst 113.0 ps.

The misses lie on the command-error cone, whose inputs come from the command pins at the south
edge and from the committed picture size in the register unit, about 70 um apart. Its x1 spares
sit in clusters 21 um apart, and an x1 gate drives about 20 um of wire within 80 ps at SS. Every
free buffer and INVx2 within reach of the nets that are left is in use. The miss is listed in
signoff/pending.

Not checked: the timing of C0's views against those of B0 arc by arc.
