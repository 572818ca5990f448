Standard cells and power of release 1.0
=======================================

The routed A0 of release 1.0 (tag v1.0, commit c208916) holds 86,659 standard cells in
11,095.5 um2. Synthesis wrote 59,095 cells, of which 13 are SRAM macros, so 59,082 standard
cells. The stage metrics of the routed stages give 86,641, because they count only masters of
LEF class ``CORE`` and so leave out the 18 tie cells (``CORE TIEHIGH`` and ``CORE TIELOW``).
Of the synthesized cells, 57,530 are still in the routed netlist under their names (11,245 of them
swapped to scan flops and 9,798 resized) and 1,552 are gone, which leaves 29,129 cells added by the
layout in 1,989.2 um2, or 17.9% of the cell area.

Run
---

Every figure below is from the 1.0 databases of the clean build (``build/`` of the 1.0 checkout),
with the SPEF of ``build/ivr/final`` at SS and FF as the flow times them, unless a line says
otherwise. The power is that of the sign-off command's power check on the same build,
``signoff run signoff/ivr.toml --only power -j 4 --out build/signoff-power``, which gave 75.647 mW at
TT as the release did. The classes, the power groups and the removal trial are written by one
command from the project root::

    python3 scripts/repair_classes.py --out build/repair_classes --power build/signoff-power/power/instances.tsv --activity build/signoff-power/activity/activity.tcl --trial

It runs ``scripts/repair_classes.tcl`` in the layout tool to list each cell and net of the final
stage (slacks, slews, routed length, extracted capacitance), classifies in Python with the slow
Liberty tables, and with ``--trial`` times the design in ``scripts/repair_removal.tcl`` with and
without the cells that it finds removable.

Where the added cells come from
-------------------------------

Timing-driven global placement ran its design repair at iteration 70, with the overflow still at
0.5, and added 1,456.6 um2 (16%) in 24,882 ``rebuffer`` cells, while removing 1,170 buffers and
inverters of synthesis::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1456.630 um^2 (+15.99%)

The later stages took out 431 of them and added 199, so 24,650 ``rebuffer`` cells remain in
1,511.2 um2: 18,541 inverters (two of them ``CKINVDCx20``, which a count of ``INV*`` masters misses)
and 6,109 buffers. The clock tree stage added the clock buffers, 1,086 hold buffers and 413 cells of
rebuilt logic, routing another 1,020 hold buffers, and the routed repair stage the 131 port buffers
and 40 hold buffers. Scan stitching added the scan enable tree, the scan output buffers and the
lockup latch, and the repair after legalization split the two tie cells into 18.

Classes
-------

Each added cell is put in the first class of the table that it meets. Names settle the clock tree
(and any cell on a clock net), the ports, scan insertion, ties, hold and rebuilt logic. A repair
cell whose output reaches no load comes next. The other repair cells are judged as groups, a
buffer or an inverter alone, or two inverters back to back when the first drives only the second:

* The group serves a need of the layout if its driver, with the group taken out and its loads and
  wire (the inner wire of a pair included) moved onto the net ahead, would pass 90 ps of slew at
  SS (the 100 ps limit less the flow's 10% repair margin), by the Liberty table at the driver's
  own input slew and the lumped extracted load. A group whose driver feeds further repair cells is
  also taken out together with them. The need is a long net where wire capacitance outweighs
  pins, a fan-out tree where pins outweigh wire on eight loads or more, and slew and capacitance
  repair otherwise.
* A pair that serves no such need is an inverter pair on a single-fanout net.
* The rest sit on paths with more than 50 ps of setup slack at SS at their output, or within it.

==================================================  ======  =========  =========
class                                               cells   area, um2  power, mW
==================================================  ======  =========  =========
clock tree                                             323       86.5       7.13
ports                                                  139       15.9       0.09
scan enable tree and lockup latch                      806      100.2       0.00
tie cells                                               16        0.7       0.00
hold                                                 2,146      176.7       0.18
logic rebuilt by setup repair                          453       47.5       0.08
drives no load                                         403       17.6       0.00
inverter pairs on single-fanout nets                 4,240      202.7       0.39
fan-out trees                                        3,177      282.6       0.33
repeaters on long nets                               2,210      188.6       0.85
slew and capacitance repair                          8,195      389.8       1.32
buffers on paths with more than 50 ps setup slack    6,818      464.9       0.91
buffers on paths within 50 ps                          203       15.4       0.03
**all added cells**                                 29,129    1,989.2      11.32
==================================================  ======  =========  =========

The cells that drive no load are 403 ``rebuffer`` inverters. In the placed database 401 of them
drove only ``SI`` pins, which scan swap ties to the flop's own output until the chains are
stitched, and two drove such an inverter. Stitching moved the ``SI`` pins onto the chains and left
the inverters with open outputs.

Of the 18,541 ``rebuffer`` inverters, 12,150 form 6,075 back-to-back pairs on single-fanout nets
(6,061 chains, 41 of three inverters and 15 of four). A pair is a buffer, and 3,955 pairs serve a
need of the layout: 3,614 slew, 297 long nets and 44 fan-out. Of the slew pairs 3,511 stand behind
an ``FAx1`` output, which at SS reaches 130 to 156 ps of slew by the table when it drives the next
adder's input alone, so these pairs are needed. The other 2,120 pairs (the class above) serve no
slew or wire need. On the 20 pairs sampled from the 199 pairs on paths within 50 ps
at SS, a pair costs 28.2 to 42.2 ps, 35.6 ps on average; a ``BUFx2`` in its place would take about
45 ps by the table, so a pair is the faster buffer at SS, and costs its full delay only where it is
not needed. On the worst of them, three pairs in series sit on one path::

    1    0.7   21.5   20.1  836.7 ^ rebuffer21590/Y (INVx1_ASAP7_75t_R)
    1    1.6   21.2   19.4  856.1 v rebuffer21591/Y (INVx1_ASAP7_75t_R)
    1    0.7   40.5   62.9  919.0 v _103051_/SN (FAx1_ASAP7_75t_R)
    ...
                              21.3   slack (MET)

Inverters of synthesis
----------------------

The synthesized netlist holds 13,873 inverters, 13,150 of them ``INVx1`` (11,208 ``INVx1`` RVT).
7,979 invert the ``QN`` of a flop, one for each flop whose true value is read; only 1,175 of them
have a single load. Just 29 feed only logic that can take the inversion in with cells that the flow
allows: 16 feed only a buffer, 12 a gate whose every input comes from an inverter and whose De
Morgan dual exists (``NAND2`` to ``OR2``, ``AO21`` to ``OAI21`` and the like), one a buffer and an
``XOR2``. The other 7,950 reach ``AO32`` (22,102 of the 34,028 gate pins that the 7,979 drive),
``AO22``, ``AO221`` and ``AO332``, which have no complemented twin outside the barred fractional drives, or flops, ports and
macros. Synthesis keeps these inverters by its register policy (``keep``, kept registers and
``-same_polarity``): a register holds the source value, the flop library has ``QN`` only
(``DFFHQx4`` is barred for want of a scan twin), and the synthesis manual states that a kept net
holds its value, so inverters may stand behind a flip-flop with an inverted output. Two trial
syntheses under ``/var/cache/ivr-analysis`` confirmed it: without ``-same_polarity`` the netlist
is identical (same cell report checksum), and with the register policy ``free`` it has 14,347
inverters, 8,450 of them behind flops.

Power at the workload
---------------------

The power check's instance table gives internal, switching and leakage power for each instance,
with no split by pin. The clock pin of a flop is charged its master's energy per clock transition
times the activity of that pin, the energy being read off the flops whose output never switched
(0.604 fJ for ``SDFHx1`` RVT, the same within 0.5% over 2,402 such flops). Five masters with no
such flop (18 cells) are charged their least energy. Switching power is booked to the driver, so
the clock network row holds the charging of the flop clock pins.

=======================================  ============  =============  ===========  ==========
group                                    internal, mW  switching, mW  leakage, mW  total, mW
=======================================  ============  =============  ===========  ==========
clock network (tree and clock gates)             2.48           4.64        0.014        7.14
flop clock pins                                 14.50           0.00        0.000       14.50
flop internal, data and output                   1.62           0.89        0.006        2.51
combinational logic                              2.54           2.09        0.015        4.64
buffers and inverters added by layout            1.15           2.94        0.019        4.11
buffers and inverters of synthesis               0.24           1.17        0.003        1.41
macros                                          39.39           0.26        1.676       41.33
**total**                                       61.93          11.98        1.732       75.65
=======================================  ============  =============  ===========  ==========

Of the 34.32 mW outside the macros, the clock takes 21.64 mW (tree 7.14, flop clock pins 14.50).
The two clock gates (``u_interp`` and ``u_resid``) have their enable high 98.5% of the time in
the workload, so their 5,527 flops see 2.22 G clock transitions a second against 2.25 G on the free
tree, and gating saves about 1% of the clock pin power. The
buffers and inverters that the layout added take 4.11 mW outside the clock tree.

The worst setup path and its hold buffers
-----------------------------------------

The worst A0 setup path at the routed repair stage ends through two hold buffers that cost 70.7 ps
at SS with the final extraction::

    1    0.7   15.0   36.5  960.6 v _104499_/Y (AO21x1_ASAP7_75t_R)
    1    0.7   15.2   40.8 1001.4 v hold36758/Y (BUFx4_ASAP7_75t_R)
    1    0.6   10.6   29.9 1031.3 v hold38980/Y (BUFx2_ASAP7_75t_R)
                10.6    0.0 1031.3 v u_resid.u_store.entry_data[0][33]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                              15.0   slack (MET)

They serve the hold of that same endpoint, whose short path comes from ``cur_tdata[33]`` with its
minimum input delay of 0 and enters ``_104498_`` (``AO32x1``) on ``B1``, while the setup path from
``cur_tvalid`` enters it on ``B2``; both then share ``_104498_``, ``_104499_`` and the two buffers.
The clock tree stage put ``hold36758`` in and the routing stage ``hold38980``. At the routing stage
the hold slack at FF was 31.7 ps with both buffers, about 3 ps without them, below the repair's
10 ps margin. The routed repair stage then put a port buffer on every port, which added about 10 ps
of minimum delay on ``cur_tdata[33]`` and 28.5 ps at SS on ``cur_tvalid``. The hold repair places
its buffers at the endpoint, so they delay every path into the pin, and no later step takes them out.

==================================================  ==============  ==============
figure at ``entry_data[0][33]``                     as released     buffers removed
==================================================  ==============  ==============
setup, SS                                           +15.0 ps        +84.5 ps
hold, FF                                            +42.1 ps        +14.1 ps
hold, SS                                            +110.4 ps       +48.9 ps
==================================================  ==============  ==============

The right column was timed with both buffers taken out of the final database and the extracted
parasitics kept. The worst setup of the block then moves to +21.3 ps on another path. The side
branch from the port buffer of ``cur_tdata[33]`` to ``_104498_/B1`` has 163.0 ps of setup slack, so
a hold delay there would serve the same hold check without touching the ``cur_tvalid`` path. With
the port buffer in place none is needed: 14.1 ps also meets the B0 hold uncertainty of 10 ps, with
9.1 ps to spare.

What can go without losing timing
---------------------------------

A cell of a class can go only where no other load sees the change, so the trial takes out a
group only where the net ahead feeds it alone, the driver still meets 90 ps of slew over at most
20 um of joined wire, the driver's added delay is under half the group's own, and 10 ps of hold
remains beyond the group's delay. These 2,035 cells (92.5 um2, 0.15 mW) are the 403 that drive no
load, 774 pairs and 84 buffers. The joined nets have no extracted parasitics, so both runs of the
trial estimate every net from the placement, which is pessimistic against the extraction
(-14.5 ps against +15.0 ps at SS).

=================================================  =========  =========  =======  ===============
taken out (placement estimates)                    SS setup   SS TNS     FF hold  slew violations
=================================================  =========  =========  =======  ===============
nothing                                            -14.5 ps   -17.1 ps   10.5 ps  0
the trial's 2,035 cells                            -14.5 ps   -14.5 ps   10.5 ps  0
all 403 cells that drive no load                   -14.5 ps   -17.1 ps   10.5 ps  0
all 2,120 pairs on single-fanout nets              -25.1 ps   -171.1 ps  8.4 ps   241
all 2,858 buffers on paths with over 50 ps         -89.2 ps   -3229 ps   5.7 ps   4,974
=================================================  =========  =========  =======  ===============

Of the 16 endpoints listed in the trial (the ends of the sampled pairs and the worst path), two
gain 13.1 and 23.0 ps and none loses more than 0.1 ps. The judgement by class is therefore:

* Cells that drive no load can all go.
* Pairs on single-fanout nets can go where the net ahead feeds them alone (774 of 2,120 in the
  trial); 867 others stand on a branch, where they shield their driver's other loads, and 479 fail
  the slew, wire, delay or hold test, so these need a new repair when removed.
* Buffers on paths with more than 50 ps cannot go as a class: 3,960 of the 6,818 are lone
  inverters that carry a polarity, and the buffers are together branches of trees whose driver
  then fails its slew.
* Fan-out trees, repeaters on long nets, slew and capacitance repair, hold, ports, the clock tree,
  the scan enable tree and the rebuilt logic are needed, the two hold buffers above excepted.

Not checked
-----------

The trial's removals were not legalized, routed or extracted, and no sign-off ran on them. Slew
needs were judged by the Liberty table with the lumped extracted load, which was within about 11%
above the timer's own driver slew on a sample of 2,000 drivers, and without the wire's resistance.
Only the hold buffers of the worst path were checked for need, not the other 2,144. The swap of
needed pairs for a single buffer, and adders of a stronger drive behind ``FAx1``, were not tried.
The power split by pin rests on the quiet flops, not on the Liberty clock pin tables. The two
trial syntheses were not placed.
