C0 metal-only ECO
=================

C0 adds STATUS bit 6, COMMAND_ERROR, and reads the ID 0x49565202, in metal alone on the base
layers of B0. ``make eco_c0`` resynthesizes the patched RTL, finds the cones that differ from B0,
maps them again onto the spare kinds, connects spares in the routed B0 database, routes the
touched nets with every other net held, and repairs transitions in two rounds on the extracted
result (specification, section C0 stepping). The figures below are from the build of commit
2ba2f92 unless a line names another build; attempts 1 to 5 name their own.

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

Gates are first placed by wire, as before, and then chosen again by the patch's timing
(``scripts/c0_place_timing.py``). The model times the patch on its spares from the slow NLDM
tables, the worse of rise and fall, with each net a half-perimeter wire at the platform's signal
resistance and capacitance; each edge arrives as in B0 and is driven as by a spare BUFx2 at its
source. A seeded annealing (seed 1, 40,000 moves) moves gates and registers to free spares of their
kind, or swaps two of one kind, against the sum of the arrivals at the points (the sticky flag's
four times), the square of each ps over 75 ps at the far end of a net that a spare gate drives
(four units a ps squared), and the wire. Edges do not pay for their transition, since a spare buffer
near the source and the repair below take the long ones, while a gate's own net has no other
driver. The model reads the transitions of AOI22, OAI22 and NOR2 nets 7 to 14 ps above the flow's
extraction at one cluster's pitch, so its 75 ps stands for about 65 ps routed. The build's log::

   c0_assign: timing before: cost 169919; arrival point0 2640, point1 2611, point2 2565, point3 293, point4 284, point5 1122 ps; 22 nets over 75 ps of 77 that gates drive, worst 192 ps on _043_
   c0_assign: timing after: cost 15296; arrival point0 2640, point1 2610, point2 2566, point3 279, point4 290, point5 961 ps; 7 nets over 75 ps of 77 that gates drive, worst 93 ps on _005_

Placed by wire alone, the sticky flag's cone ran from the command buffer in cluster 12 to cluster
19, back south to cluster 1, through clusters 2 and 11, north to cluster 65 and back to the flop in
cluster 11; its critical path took 425 ps from the command port buffer to the flop by the flow's
timer (build of 2abc9a8). The model's arrival at the flag fell from 1,122 to 961 ps.

The three registers take two DFFHQNx1 spares and one SDFHx1 spare (SE and SI stay on the
cluster's tie-low net), and keep the kind of flop that the first placement gave them, so that the
synchronizer stages stay on plain flops: ``spare_010_dffhqnx1_0`` and ``spare_018_dffhqnx1_0``
(stages), ``spare_011_sdfhx1_0`` (sticky flag). 30 spare buffers take patch nets longer than 15 um,
or more than 6 um of new branch on a B0 net, and one spare inverter gives a cone input from the
inverted copy of its net. The new registers hang on ``clknet_leaf_69_core_clk`` (sticky flag) and
``clknet_leaf_3_apb_clk`` (both synchronizer stages), leaves within 10 ps of the median arrival of
their clocks.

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

   held_nets: PASS, 68788 nets held line for line, 201 rerouted

Held wires leave the patch less room. With the patch of build 357f489, the worst transition after
routing rose from 102.9 to 126.8 ps by the flow's estimate, which the repair rounds below then
take up.

Transition repair
-----------------

Each round reads the extracted C0 layout, and for every net over 75 ps hands the loads of the
patch to a free spare buffer or to an inverter pair of one cluster, judged by drive resistance
times estimated load and kept off nets whose setup slack would fall below 15 ps
(``flow/eco_c0_repair.tcl``). The limit lies 5 ps under B0's 80 ps, because the flow's extraction
read the patch's transitions up to 3% under sign-off's (79.9 against 81.8 ps and 110.4 against
113.0 ps on the same pins). A pair drives with the cluster's INVx2, and its input is an INVx1 or,
where the cluster has none left, a NAND2 or NOR2 with its inputs joined. The first round took 15
spares (one BUFx3 and seven pairs, two of them read through a NAND2) on 8 of 9 nets; the second
found no spare that helps and touched nothing. The net left is under 80 ps::

   c0 repair: net c0_slew1_c0_edge68_buffered left, 56.2 ps by estimate, slack 69.9 ps, no free driver helps

201 nets were routed again in all (``nets_rerouted.txt`` of the hand-off), and C0 uses 123 spares:
74 gates, 3 registers and 46 buffers, inverters and pair inputs.

Masks
-----

``make handoff_c0`` compares every layer of the C0 GDS with B0 (``changed_masks.txt``). Every base
layer and M1, the cells' own M1 included, is unchanged; V1 to M7 changed, since the patch's own
nets use M2 to M7; V7, M8 and M9 did not.

Results
-------

==============================  =============  ========  ================  ================  ================
figure                          limit          B0        C0, build         C0, build         C0, build
                                                         13d2fa9           2abc9a8           2ba2f92
==============================  =============  ========  ================  ================  ================
setup WNS, SS                   >= 0           +16.6 ps  +17.4 ps          +15.4 ps          +15.6 ps
hold, worst corner              >= 0 at 10 ps  +9.0 ps   +9.0 ps           +9.0 ps           +9.0 ps
data transition, SS             80 ps          met       25 pins over,     8 pins over,      met, worst
                                                         worst 98.2 ps     worst 113.0 ps    77.0 ps
untouched nets held             all                      no                68,788 of 68,788  68,788 of 68,788
spare cells used                                         119 of 1,374      119 of 1,374      123 of 1,374
nets routed again                                        198               197               201
==============================  =============  ========  ================  ================  ================

The figures of builds 13d2fa9 and 2abc9a8 are from partial sign-off runs (``--only
slack,electrical,frozen,equiv``; frozen and equiv passed); those of 2ba2f92 from a whole
``signoff run signoff/ivr_c0.toml`` on the build of the tree committed as 2ba2f92, which gave
SIGNOFF PASS with 30 checks passed; B0's from the clean run of 0c24527 (Release 1.2: clean make
signoff). The worst data transition at SS, 77.0 ps, lies at ``u_resid.credit_return$_SDFF_PP0_/D``,
a B0 net that C0 does not touch; TT and FF transitions pass. The clean run of release 1.2 repeats
these figures (Release 1.2: clean make signoff).

Attempts
--------

Up to build 2abc9a8, transitions at SS stayed over the limit on 8 pins, worst 113.0 ps at
``spare_019_aoi22x1_0/B1``, after five attempts. The sixth closed them:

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
6. Spares chosen by the patch's timing and the transitions of gate-driven nets, as above. Their
   cause was the choice by wire alone: it placed gates between their connections, so that x1
   spares drove a cluster's pitch or more, and the path to the sticky flag crossed the cone four
   times. A first weighting (65 ps on every net, edges included, one unit a ps squared, the
   registers free to change kind), with the repair's limit at 80 ps and pairs read through INVx1
   only, gave 2 pins at 81.8 ps in a partial run, both on one buffered edge with 380 ps of slack.
   With the registers held to their kind, the same weighting left 3 pins at 83 ps by the flow's
   estimate on an OAI22 net one cluster long, with no free driver near. The model read such nets
   7 to 14 ps high and spent most of its cost on edges that buffers take, so the weighting became
   75 ps on the nets that gates drive, at four units; with the 75 ps repair limit and pairs read
   through NAND2 or NOR2 too, the flow's estimate shows no pin over 80 ps and the whole run passes.

The misses lay on the command-error cone, whose inputs come from the command pins at the south
edge and from the committed picture size in the register unit, about 70 um apart, with x1 spares
in clusters 21 um apart; an x1 gate drives about 20 um of wire within 80 ps at SS.

Not checked: the timing of C0's views against those of B0 arc by arc.
