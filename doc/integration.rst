Integration notes
=================

``ivr`` is a hard block of 257.094 x 161.730 um in ASAP7 with 13 SRAM macros inside. It sits
between the NoC on its north side, the transform stage on its east side, the frame fetch on its
south side, and the control bus and the test controller on its west side. It takes the SoC's core
clock at its southwest corner, where the SoC clock spine ends, an APB clock, two resets, and its
supply over the mesh on its top layers. Its behaviour at the ports is specified in the Interface,
and its implementation in the Specification.

Unless a figure names another run, it comes from the release 1.1 run (clean make signoff of
commit cbe2209), whose sign-off passed at A0 and at B0 on the layouts whose DEFs are handed off.
Where that run kept a figure for B0 alone, the figure is marked as B0. Figures that
rest on the typical-only SRAM view, on a simulated activity or on ideal supplies are marked as
estimates.

Hand-off
--------

Two databases are delivered. A0 meets the base limits, and B0 is its ECO on the tightened limits of
the B0 stepping, with the same outline, pins and macros. ``make handoff`` writes the A0 views into
``build/handoff`` and ``make handoff_b0`` the B0 views into ``build/handoff_b0``. Each folder holds
a ``SHA256SUMS`` of its files.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 26 26 48

   * - A0
     - B0
     - content
   * - ``ivr.odb``
     - ``ivr.odb``
     - routed database in the router's own format
   * - ``ivr.def``
     - ``ivr.def``
     - the same layout as DEF, for open tools that cannot read that database
   * - ``ivr.gds``
     - ``ivr.gds``
     - layout of the block with the standard cells' layout merged in; the SRAM macros are empty
       cells at their places
   * - ``ivr.lef``
     -
     - abstract with the outline, the 736 signal pins, VDD and VSS on M8 and M9, and every layer
       from M1 to M9 closed over the die; B0 has the same abstract
   * - ``ivr.v``
     - ``ivr.v``
     - netlist without fill, taps included
   * - ``ivr.spef``
     - ``ivr.spef``
     - extracted parasitics; one set of RC rules serves every corner
   * - ``ivr_func.sdc``, ``ivr_shift.sdc``
     - ``ivr_b0_func.sdc``, ``ivr_b0_shift.sdc``
     - constraints of the functional and the shift mode
   * - ``ivr_SS.lib``, ``ivr_TT.lib``, ``ivr_FF.lib``
     - ``ivr_b0_SS.lib``, ``ivr_b0_TT.lib``, ``ivr_b0_FF.lib``
     - timing views of the functional mode
   * -
     - ``changes.txt``
     - cells added, resized, moved and removed against A0, and the hold-buffer area
   * -
     - ``equivalence.txt``
     - equivalence of the B0 netlist with the frozen RTL
   * -
     - ``port_arcs.txt``
     - port arcs of the B0 timing views against those of A0

The port budgets of both modes count from the register nearest the mean clock arrival. The SDC of
each mode names that register, as found at SS on the routed block, so the files stand alone. They
set propagated clocks only when ``::clock_tree_built`` is 1, as it must be for the routed block.
The GDS carries the time at which it was written, so its checksum differs from one build to the
next while its layout does not.

``make handoff_check`` and ``make handoff_b0_check`` read every view back. The LEF and the GDS load
with the outline of 257.094 x 161.730 um and 736 signal pins, 250 on M4 at the east and west edges
and 486 on M5 at the north and south edges. The LEF closes M1 to M7 over the whole die and covers
the 13 macros on M1 to M4, and the GDS holds the 557,833 placed cells of the DEF (557,175 in B0).
The netlist links against the kit's cells and the two macros with 69,092 instances (69,550 in B0),
13 of them macros and 6,627 taps, and both SDC files and every Liberty view read on it. The
comparison of the timing views with sign-off fails at SS in A0 and in B0 (section Timing views).

Clocks
------

.. list-table:: Clock and reset pins
   :header-rows: 1
   :widths: 16 18 34 32

   * - pin
     - side and layer
     - position
     - use
   * - ``core_clk``
     - south, M5
     - 1.980 um from the southwest corner
     - 1.125 GHz (888.89 ps), 100 MHz in shift
   * - ``core_rst_n``
     - south, M5
     - 3.948 um from the southwest corner
     - reset of the core, active low
   * - ``apb_clk``
     - west, M4
     - 1.980 um from the southwest corner
     - 200 MHz (5 ns), 100 MHz in shift
   * - ``apb_rst_n``
     - west, M4
     - 3.948 um from the southwest corner
     - reset of the APB registers, active low

``core_clk`` drives a buffered trunk and a balanced tree to 10,781 registers and the 13 SRAM clock
pins, through 535 clock gates. Two of them are the RTL's, on the interpolator lanes and the
residual and cost pipeline, and synthesis infers the other 533 for groups of 8 or more register
bits loaded under one enable. ``apb_clk`` has its own small tree in the southwest to 485 registers
and needs no phase relation to ``core_clk``. Neither clock is divided inside the block. The
insertion delay of ``core_clk`` is held to 350 ps at SS so that the SoC can balance the block with
the encoder's other blocks.

.. list-table:: Clock arrival at the registers, from the clock pin (B0 sign-off)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - ``core_clk`` mean
     - ``core_clk`` port registers from the mean
     - ``apb_clk`` mean
     - ``apb_clk`` port registers from the mean
   * - SS
     - 233.8 ps
     - 11.4 ps
     - 101.8 ps
     - 5.1 ps
   * - TT
     - 182.6 ps
     - 9.9 ps
     - 78.4 ps
     - 4.1 ps
   * - FF
     - 156.1 ps
     - 8.7 ps
     - 66.2 ps
     - 3.5 ps
   * - limit
     - 350 ps at SS
     - 30 ps
     -
     -

The B0 tree is that of A0 with four clock drivers upsized by the ECO. The arrivals are midway
between early and late, and include the pin's driver of the constraints (``BUFx4_ASAP7_75t_R``).
The skew of ``core_clk`` is 21.5 ps at the worst of the three corners, against 80 ps, and the
largest clock slew at a register is 35.5 ps at TT, against the 50 ps of B0.

The timing views give the clock path of ``core_clk`` from the pin alone, without a driver, as
213.2 ps (shortest) to 243.4 ps (longest) at SS, 166.4 to 190.3 ps at TT and 142.2 to 164.8 ps at
FF, and that of ``apb_clk`` as 90.5 to 107.1 ps at SS, 70.2 to 82.7 ps at TT and 59.3 to 69.7 ps at
FF, at the pin slew that sign-off sees (``make handoff_check``). The B0 views differ from these by
0.1 ps at most. The shortest ``core_clk`` period in the views is 877.5 ps at SS (877.6 ps in B0).

Resets
------

Both resets are active low, may be asserted at any time, and are synchronized inside the block.
Their minimum lengths are given in the Interface, section Resets, and apply with the clock running.

``core_rst_n`` must reach the partners of the four core interfaces at the same time as the block,
as AXI4 and AXI4-Stream require: the command source, the current-view source, the residual sink
and the NoC port of the AXI read master. Outstanding reads and partly sent tiles are then abandoned
on both sides. The NoC port must drop every read that is outstanding at the reset, so that no beat
of it arrives afterwards, also not for an ID that the block issues again. The block counts beats by
ID and checks neither IDs nor ``m_axi_rlast``, so such a beat would be written into a line of
another picture. A partner must never be reset without the block, nor the block without its
partners. The progress reports are levels held by their sources, which keep them through a reset
of the block and need no reset with it. ``apb_rst_n`` is applied with the APB bridge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - side
     - ports
     - pins
     - placement
   * - north
     - ``prog_*``
     - 27
     - west part, M5
   * - north
     - ``m_axi_*``
     - 196
     - centre, above the cache banks, M5
   * - south
     - ``cmd_*``
     - 130
     - west half, M5
   * - south
     - ``cur_*``
     - 131
     - centre, west of the current-view banks, M5
   * - east
     - ``res_*``
     - 150
     - above the current-view banks, M4
   * - west
     - ``apb_*``, ``scan_*``
     - 98
     - M4
   * - southwest corner
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - 4
     - within 10 um of the corner

Every port meets a buffer inside the block. The supply pins lie on the M8 and M9 mesh.

In the released levels the registers of the progress reports do not stand at their pins. In the
A0 of release 1.2 (clean run of 2ba2f92) the 24 registers of ``prog_row`` and ``prog_picture`` lie
38 to 84 um from their north pins, about 62 um on average, each behind three or four buffers, two
to four of them hold buffers. The first of these buffers stands 37 to 77 um from the pin, so the port
net carries that wire, and the timing views give it to the SoC as the capacitance of the pin. The
three ``prog_valid`` pins pass a buffer 46 um away, then the synchronous reset gate of their
registers 89 um away and a hold buffer.

.. list-table:: Progress inputs in release 1.2
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - wire capacitance of each ``prog_*`` port net, routed A0 (SPEF)
     - 4.5 to 11.4 fF
   * - pin capacitance of ``prog_*`` in the SS views of A0, B0 and C0
     - 5.0 to 11.9 fF
   * - pin capacitance of ``prog_*`` in the TT and FF views of A0
     - 5.0 to 11.9 fF and 5.0 to 12.0 fF

The SoC drives these pins with that load. The 1.25 GHz grade places every port register beside
its pin, the progress reports included.

Port timing
-----------

Each budget is the part of the cycle that the SoC takes outside the block, counted from the mean
clock arrival at the block's registers. The minimum input and output delays are 0, so the SoC holds
inputs until that arrival and may sample outputs from it. Every input is driven through
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF when the block is timed. The return
signal of each handshake is held to the budget of its interface.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 24 56 20

   * - interface
     - ports
     - budget
   * - tile commands
     - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - 311 ps
   * - progress reports
     - ``prog_*`` in
     - 400 ps
   * - current-view stream
     - ``cur_tvalid``, ``cur_tdata``, ``cur_tlast`` in, ``cur_tready`` out
     - 444 ps
   * - AXI read channels
     - ``m_axi_r*`` and ``m_axi_arready`` in, ``m_axi_rready`` out
     - 489 ps
   * - AXI address channel
     - ``m_axi_ar*`` out
     - 489 ps
   * - residual stream
     - ``res_*`` out, ``res_tready`` in
     - 356 ps
   * - APB
     - ``apb_*``, in and out
     - 2.0 ns
   * - scan, functional mode
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out (against both clocks)
     - 489 ps
   * - scan, shift mode
     - every port
     - 3 ns

Sign-off meets every port budget in both modes at every corner, in A0 and in B0. The worst slack
of each interface was not kept from the release run, so the table gives the budgets alone. The
worst setup slack of A0, +23.2 ps at SS, is that of the path from the APB register
``u_regs.u_apb.transfer[43]`` to ``scan_out[0]`` in the functional mode, under the bound of 888 ps
across the clocks (section Path exceptions in the timing views). B0 sign-off lists that path at
the same slack, and the ECO moves no arc of ``scan_out[0]`` in the views by 1 ps or more. The worst
hold slack of A0 is +13.7 ps, over all corners and both modes.

Timing views
------------

Each Liberty view is written from the routed block with its extracted parasitics, in a session
that loads one corner alone, because with several the fast view takes the slow corner's
clock-to-output. The constraints are those of the functional mode, with ``scan_en`` held low and
without the port drivers, which the model would otherwise count into every arc. The late arcs stand
in the timing groups without ``sdf_cond`` and the early arcs in the groups with it. The arcs carry no
clock uncertainty. The clock-to-output and input-to-output arcs carry no OCV derate, while the
setup and hold arcs do, so the SoC applies its derate to the block's output arcs as to its own
cells. The APB read data and ``apb_pslverr`` are decoded from the address without a register, so
the views hold arcs from ``apb_paddr`` and the other APB inputs to them.

``make handoff_check`` compares the late arcs with sign-off at each corner, at the pin slew of
sign-off (20.4, 13.8 and 10.5 ps at SS, TT and FF) and 10 fF. A sign-off figure at a port is
derived from its worst listed slack, the budget, the uncertainty and the reference register's
arrival, taken early at a capture and late at a launch. 698 of the 1,211 late arcs have such a
figure at SS, and 697 at TT and FF. The others, most of them input bits, have none, because
sign-off lists each register's worst path only and reaches those registers first from another
port.

.. list-table:: Liberty against sign-off, Liberty less sign-off (A0)
   :header-rows: 1
   :widths: 28 18 18 18

   * - arcs
     - SS
     - TT
     - FF
   * - clock-to-output, 214 outputs
     - -12.1 to +8.2 ps
     - -7.4 to +6.1 ps
     - -5.0 to +6.4 ps
   * - input-to-output, 33 APB outputs
     - -22.8 to -14.5 ps
     - -15.3 to -9.6 ps
     - -11.2 to -6.9 ps
   * - setup, 451 inputs (450 at TT and FF)
     - -34.4 to +79.0 ps
     - -21.5 to +55.8 ps
     - -16.7 to +38.7 ps

The check holds every clock-to-output and input-to-output arc to within 30 ps of sign-off, and
every setup arc to no more than 30 ps below it. A setup above sign-off is not a fault, because
sign-off's figure for an input comes from one register and can fall short of the port's worst
path. 45 setup arcs lie more than 30 ps above sign-off at SS, 10 at TT and 1 at FF, the largest
``apb_paddr[7]`` at SS (299.2 ps in the Liberty against 220.3 ps) and ``apb_paddr[5]`` at FF
(130.0 against 91.4 ps). No path report confirms these figures, and the SoC takes them from the
Liberty as they stand.

``make handoff_check`` and ``make handoff_b0_check`` fail at SS. There the Liberty puts the setup
of four progress inputs lower than sign-off does by more than the check's 30 ps, and a setup that
is too low in the view lets the SoC deliver these inputs too late. In release 1.0 the largest such
difference was 25.7 ps. The cause of the larger difference was not examined. TT and FF pass, with
no setup more than 21.5 ps (TT) and 16.7 ps (FF) below sign-off in A0, and 22.1 and 16.0 ps in B0.

.. list-table:: Setup arcs more than 30 ps below sign-off, SS
   :header-rows: 1
   :widths: 25 25 25 25

   * - input
     - Liberty, A0
     - sign-off, A0
     - Liberty less sign-off, A0 (B0)
   * - ``prog_picture[4]``
     - -52.7 ps
     - -18.2 ps
     - -34.4 ps (-34.5 ps)
   * - ``prog_row[17]``
     - -58.2 ps
     - -24.5 ps
     - -33.7 ps (-33.8 ps)
   * - ``prog_picture[0]``
     - -62.2 ps
     - -30.1 ps
     - -32.1 ps (-32.2 ps)
   * - ``prog_valid[1]``
     - -54.0 ps
     - -22.2 ps
     - -31.8 ps (-31.8 ps)

These differences lie in the comparison, not in the views. Sign-off's figure for an input starts
at the input of the ``BUFx4_ASAP7_75t_R`` that the constraints put on every port, so it holds the
delay of that driver into the port net and the slower edge that it leaves at the pin. The progress
inputs run up to about 60 um from the pin to their first buffer, 9 to 13 fF in release 1.1 and 5 to
12 fF in release 1.2, which took 22 to 29 ps of the driver at SS in 1.1. The views leave the driver to the SoC and give the port net as the pin's
capacitance. With that driver on their pins, the setup arcs of every input lie within -2.4 to
+8.4 ps of sign-off's path reports at SS, and the read-back now compares them so (run record
"Setup of the progress inputs in the SS timing views"). The SoC takes the setup of the ``prog_*``
inputs from the views as they stand, with its own driver and the pin capacitance of the views, and
adds nothing to it.

Bits 9 to 15 of each 16-bit lane of ``res_tdata`` carry the sign of the residual. Every output whose
net also reaches other cells inside the block is driven through a port buffer of its own, so the
views time these outputs at the port load like the others, and the SoC can take every output arc
from the Liberty.

Path exceptions in the timing views
-----------------------------------

When the router writes the timing views, it leaves out every path exception with ``-to`` or
``-through`` and warns that the views may therefore be too tight. Four exceptions of the functional
constraints have ``-to``, all of them between ``core_clk`` and ``apb_clk``. The two exceptions on
the resets have ``-from`` alone and are not among those left out. The B0 views are written from the
same exceptions, but only the A0 views were read for this section.

Almost every path under the four exceptions runs from register to register inside the block. The
views hold no such path, so these crossings are signed off with the block and need nothing at the
top. At the ports only the scan outputs cross, because the functional constraints time each of
them against both clocks. A path query on the release 1.0 database finds no path from an input
timed on one clock to a register of the other, nor from an APB input to an output of the core side.
The timing views of releases 1.0 and 1.1 agree at SS, TT and FF. Every ``apb_*`` input has its
setup and hold arcs against ``apb_clk`` alone, and every other input that has arcs (``scan_in``
included) has them against ``core_clk`` alone. ``scan_out[0]``, which ends the chain of the
``apb_clk`` flops, has its clock-to-output arc from ``apb_clk``, and ``scan_out[7:1]`` have theirs
from ``core_clk``. The minimum period of ``apb_clk`` in the 1.0 views, 816.5 ps at SS, is that of
the worst path between two ``apb_clk`` registers, so no crossing is counted in it. The 1.1 views
give 478.6 ps at SS, and the path behind that figure was not traced. No arc of the views is
therefore made tighter by the missing exceptions. How the model handles an exception internally cannot be read
from these files, so this rests on the arcs that the views list and on the path query.

What the views lose is the relation between the two clocks, which the SoC must state in its own
constraints. Without it, a timer takes the closest edges of two clocks that have no common period,
and the scan outputs fail against the budget of the other clock by hundreds of picoseconds.
Declaring the two clocks asynchronous is looser than sign-off only in the 888 ps bound that
sign-off puts on the scan outputs across the clocks. That bound does not matter at the top, because
the scan outputs carry data only in the shift mode, where both clocks run in phase.

.. list-table:: Exceptions of the functional constraints and the timing views
   :header-rows: 1
   :widths: 24 26 25 25

   * - exception
     - ports and arcs it touches
     - in the views
     - at the top
   * - ``set_max_delay 888 -ignore_clock_latency`` from ``core_clk`` to ``apb_clk``, left out
     - setup of ``scan_out[7:1]`` against ``apb_clk``, and the crossings inside the block
     - clock-to-output arcs from ``core_clk`` alone, no crossing
     - ``core_clk`` and ``apb_clk`` asynchronous, ``scan_out[7:1]`` captured on ``core_clk``
   * - ``set_max_delay 888 -ignore_clock_latency`` from ``apb_clk`` to ``core_clk``, left out
     - setup of ``scan_out[0]`` against ``core_clk``, and the crossings inside the block
     - clock-to-output arc from ``apb_clk`` alone, no crossing
     - the two clocks asynchronous, ``scan_out[0]`` captured on ``apb_clk``
   * - ``set_false_path -hold`` from ``core_clk`` to ``apb_clk``, left out
     - hold of ``scan_out[7:1]`` against ``apb_clk``, and the crossings inside the block
     - no hold between the clocks, because no arc crosses
     - the two clocks asynchronous, so that no hold is checked between them
   * - ``set_false_path -hold`` from ``apb_clk`` to ``core_clk``, left out
     - hold of ``scan_out[0]`` against ``core_clk``, and the crossings inside the block
     - as above
     - as above
   * - ``set_max_delay 888 -ignore_clock_latency`` from ``core_rst_n`` and ``apb_rst_n``, not
       left out
     - the clear pins of the two flops of each reset synchronizer
     - a setup arc against the reset's own clock, -87.1 to -44.7 ps (``core_rst_n``) and -99.3
       to -57.4 ps (``apb_rst_n``) at SS, and no bound of 888 ps as such
     - both resets taken as asynchronous, so these arcs need not be met, because the synchronizers
       take up the release
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``apb_rst_n``, not left out
     - removal at the same clear pins
     - no hold arc on either reset
     - nothing

The views hold no arc from either reset to an output. ``core_rst_n`` clears the last flop of its
synchronizer, which gates ``cmd_ready``, ``cur_tready``, ``m_axi_arvalid``, ``m_axi_rready`` and
``res_tvalid``, and ``apb_rst_n`` clears the one that drives ``apb_pready``. These six outputs
therefore fall without a clock when a reset is asserted, and the SoC must not time that fall
against either clock. ``scan_en`` has no arc at all, because the views hold it low.

The shift mode has no timing view. Its constraints have two exceptions with ``-to`` of their own,
a bound of 888 ps and a false hold path from ``apb_clk`` to the ``core_clk`` registers. No APB input
reaches a ``core_clk`` register, so these exceptions cover paths inside the block alone, and a view
of that mode would lose no port arc by them. The SoC times the shift mode from the budget of 3 ns
at every port given in section Scan.

Power and IR drop
-----------------

Power is signed off at TT on the activity of the testbench's sustained workload run, with
``core_clk`` at its signed-off period. The activity comes from a run without cell delays, so glitch
power is left out. The SRAM macros are taken at the kit's Liberty figure, about 3.2 mW each at
1.125 GHz, which is more than the 1.6 mW (256x64) and 2.8 mW (256x128) that the requirements
assume, so nothing is added to them.

.. list-table:: Power and static IR drop (B0 sign-off, estimates)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - limit
     - measured
   * - block power on the workload run, TT
     - 74.0 mW
     - 67.52 mW
   * - of which the 13 SRAM macros
     -
     - 41.32 mW (61%)
   * - of which the clock network
     -
     - 6.10 mW
   * - leakage
     -
     - 1.76 mW
   * - static IR drop, VDD
     - 2%
     - 0.442% (3.10 mV)
   * - static IR drop, VSS
     - 2%
     - 0.382% (2.67 mV)

A0 takes 67.42 mW on the same run, 0.10 mW less than B0. Of A0 the release run kept the total
alone, so the split and the drop above are those of B0, whose ECO added 458 cells to the A0
layout.

The drop is counted from the block's 24 pin shapes of each supply on M9, all held ideal, because
no bump map exists yet. The SoC's own drop to those pins comes on top of it, and the 2% limit is
shared between the levels. The macro share and the drop rest on the typical-only SRAM view and are
estimates.

SRAM macros
-----------

The eight ``fakeram_256x64`` and five ``fakeram_256x128`` macros come from the kit as abstracts. The
kit has a typical timing view only, which the constraints derate by 10% (clock-to-output 218 ps to
240 ps, setup and hold 50 ps to 55 ps), so every SRAM figure above is an estimate. The kit has no
layout for them, so the GDS holds them as empty cells at their places, and the SoC merges their
layout. The kit's simulation model ORs a write into the old word, so the project simulates its own
model of each macro, with a plain overwrite and an unknown read when the macro is not enabled.

Scan
----

.. list-table:: Scan
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - chains
     - 8, from ``scan_in[7:0]`` to ``scan_out[7:0]``
   * - flops in each chain
     - 1,406 in chains 0 to 4, 1,405 in chains 5 to 7
   * - chain 0
     - 935 ``core_clk`` flops, the lockup latch ``scan_lockup_0``, then the 471 ``apb_clk`` flops
   * - flops outside the chains
     - 20, the reset and crossing synchronizers
   * - shift
     - ``scan_en`` at 1, both clocks at 100 MHz in phase, both resets held inactive
   * - shift budget at every port
     - 3 ns in and out
   * - shift-mode slack, setup at SS and hold at FF (B0 sign-off)
     - +715.6 ps and +8.6 ps, with the 10 ps hold uncertainty of B0

The lockup latch holds the last ``core_clk`` bit of chain 0 for half a ``core_clk`` cycle, because
the two clock trees are not balanced with each other. No chain passes from an ``apb_clk`` flop into
a ``core_clk`` flop. Every clock gate, the 533 that synthesis infers included, passes the clock in
shift through its test enable on ``scan_en``. In functional operation ``scan_en`` must be 0.

What the SoC provides
---------------------

* ``core_clk`` and ``apb_clk`` at the southwest corner, and the resets as described above.
* A NoC port for a read-only AXI4 master with 4-bit IDs and no write channels. The block has no
  ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER, and the NoC port sets them to its values for
  a normal data read. The port returns exactly ``m_axi_arlen`` + 1 beats for each read, only for
  outstanding IDs, and may interleave beats of different IDs. The sustained rate of 768 cycles a
  tile-candidate needs about 16% of the read channel. The strip schedule model keeps it at a read
  latency of 64 ``core_clk`` cycles (about 57 ns), and the testbench measures it at 40. The block
  may hold ``m_axi_rready`` low for up to 78 cycles in a row.
* Progress reports from up to three layers. A layer that is not used has ``prog_valid`` tied to 0,
  and no command names it. A CTU row is reported only when the writes of its final pixels are
  visible to reads through the NoC.
* A command source and a base encoder that keep, for each layer, the two rules of the Interface,
  section Progress reports. Commands come in picture order, each within one picture of its layer's
  base, and the base starts picture P+1 only after every tile of picture P-1 of that layer has left
  the block.
* A current-view source that sends each tile's 384 beats in the order of the commands. The command
  and current-view sources may depend on each other in either order, because the block takes up to
  two current views ahead of its commands.
* A residual sink. It may hold ``res_tready`` low for as long as it needs.
* An APB bridge without PSTRB and PPROT, and a test controller on ``scan_en``, ``scan_in`` and
  ``scan_out``, with ``scan_en`` at 0 in functional operation.
* Base-view buffers at the committed addresses, aligned and sized as the Interface, section
  Registers, requires. Every layer reads the same buffers, and the layer field of a command only
  chooses whose reports gate it. The pixels must be final when the report that covers them arrives,
  and must stay unchanged until the tiles that read them have finished. A base that reconstructs
  P+1 in the buffer of P may rewrite a CTU row of P only after every tile of P that reads it has
  finished, because a report one picture ahead releases the last lines of P. Where each picture
  is reconstructed into its own buffer, software commits the new addresses between pictures, and
  the block finishes the tiles of the old picture before it takes the new addresses.
* VDD and VSS on the block's mesh pins.

Configuration sequence
----------------------

After power-up, software programs the block once both resets have been released.

1. Write PIC_SIZE, LUMA_BASE_LO and _HI, CB_BASE_LO and _HI, CR_BASE_LO and _HI, and STRIDE.
2. Write COMMIT.
3. Read STATUS until COMMIT_PENDING is 0 and CONFIG_VALID is 1.
4. Start the command source.

To change the configuration, software writes the new values and COMMIT at a picture boundary and
again reads STATUS until COMMIT_PENDING is 0. The core finishes the tiles that it has accepted
before it takes the new set, and commands offered in the meantime wait. The sticky AXI_ERROR and
STREAM_ERROR bits are read after each picture. They clear only when the core takes a
configuration, so software that wants to clear them writes COMMIT again.

After a core reset alone the core takes the committed set by itself, and software need not act.
After an APB reset the core keeps running on its own copy, but software must program the registers
and write COMMIT again before the next change, and at once if a commit was in progress, because
commands are then held until the next COMMIT.

B0
--

B0 raises the hold uncertainty to 10 ps and lowers the transition limits to 80 ps on data and 50 ps
on clocks. Its ECO changed 536 of the 62,452 standard cells of A0 (0.86%): 458 added, 14 of them
hold buffers, 75 resized, 4 of them clock drivers, 3 moved and none removed. Hold buffers, those of
A0 included, take 275.8 um2, 2.78% of the cell area. The B0 netlist is proved equal to the frozen
RTL at 1,545 points (244 outputs, 1,295 macro pins and 6 others).

The outline, the pins, the macros and the abstract are those of A0, but the ECO moves port arcs,
so B0 has timing views of its own. Of the 4,826 port arcs, 448 move by 1 ps or more at each corner,
all of them on the APB read side and at one scan output. At SS the arcs from the APB inputs to the
32 bits of ``apb_prdata`` move by -30.7 to +35.4 ps, those to ``apb_pslverr`` by -12.1 to -11.2 ps,
and the clock-to-output of ``scan_out[5]`` falls by 8.3 to 10.2 ps. No arc of an input moves by
1 ps or more. Every pin of the B0 views carries the B0 transition limit, except the 15 inputs that
the block does not read. The B0 views keep as close to B0 sign-off as the A0 views to A0 sign-off,
and ``make handoff_b0_check`` fails at SS on the same four progress inputs, 31.8 to 34.5 ps below
sign-off (section Timing views). The sign-off of B0 in the release run measured a setup slack of
+21.2 ps at SS, on the path from ``u_interp.g_column[12].u_filter.g_saved[1].vector[2]`` to
``u_interp.g_pair[3].vertical[6][15]``, a hold slack of +8.6 ps at FF with 10 ps of uncertainty,
and a mean ``core_clk`` insertion of 233.8 ps at SS with 21.5 ps of skew.

C0
--

C0 is a metal-only stepping on the base layers of B0, with a functional change. STATUS bit 6,
COMMAND_ERROR, is set by an accepted command with layer field 3 or a tile outside the committed
picture, and the ID reads 0x49565202 (Interface, sections Registers and Command error). Bits 31 to
7 of STATUS read 0. Every other register and port behaves as in B0, so
software written for A0 and B0 works on C0 if it reads the revision from the ID's low byte and
ignores STATUS bit 6. The limits are those of B0, and C0 keeps B0's
constraints, outline, pins and abstract.

``make handoff_c0`` writes the C0 views into ``build/handoff_c0``, as for B0, and two lists more.
``changed_masks.txt`` compares every layer of the C0 GDS with B0: the base layers and M1 are
unchanged, and V1 to M7 changed, so a C0 mask set takes the B0 masks up to M1 and new masks from V1
to V6 and M2 to M7. ``spares_used.txt`` lists the 123 spare cells that C0 uses (74 gates, 3
registers, 46 buffers, inverters and inverter-pair inputs, two of these a NAND2 with its inputs
joined) with their places and nets, and ``nets_rerouted.txt`` the 201
nets that C0 routed again. Every other net keeps the wiring it has in B0. 1,251 of the 1,374 spare cells of
A0 stay free for a later stepping, spread over 95 clusters so that every standard-cell site lies
within 20 um of one (Specification, section Spare cells). Each free spare has every input on its
cluster's tie-low net.

The 1.25 GHz grade
------------------

The grade takes the slot of A0 in the SoC's faster bin: the same outline, pins, pin order, ports,
supplies, modes and scan ports, with ``core_clk`` at 800 ps. ``make handoff_1g25`` writes its views
into ``build/handoff_1g25`` under the same file names as A0's (database, DEF, GDS, netlist, SPEF,
LEF, the SDC of each mode and the Liberty of SS, TT and FF), and ``make handoff_check_1g25`` reads
them back. The grade's own LEF is written from its routed database.

What differs for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - A0, B0, C0
     - grade
   * - ``core_clk`` period
     - 888.89 ps
     - 800 ps
   * - port budgets (Interface, section The 1.25 GHz grade)
     - 311 to 489 ps
     - 280 to 440 ps
   * - crossings and reset inputs bounded to
     - 888 ps
     - 800 ps
   * - cache hit, row request to window row
     - 3 cycles
     - 4 cycles
   * - interpolator latency
     - 5 cycles
     - 6 cycles
   * - command accepted to its first read
     - 14 cycles
     - 15 cycles
   * - ``core_clk`` insertion delay at SS, sign-off mean
     - 242.6 ps (A0 of release 1.2)
     - 241.8 ps (release 1.3)
   * - pin capacitance of ``prog_*`` in the SS view
     - 5.0 to 11.9 fF
     - 3.4 to 6.3 fF (release 1.3)
   * - ID register
     - 0x49565201 (A0, B0), 0x49565202 (C0)
     - 0x49565202, told apart from C0 by the fuse bin

Every register on a port path of the grade stands within 20 um of its pin where a free site lies
there, and each scan chain starts and ends beside its pins. The grade's views come from the clean
sign-off run of release 1.3 (README, Releases).

The square derivative
---------------------

The derivative takes the block into a second, lower-cost SoC, in a square slot of 189.0 x 189.0 um
with the NoC on its north side, the frame fetch on its east side, the transform stage on its south
side, and the control bus and the test controller on its west side. Its function, ports, clocks,
modes, port budgets, scan ports and supplies are those of C0, and it is signed off as the level
``ivr_sq`` on the B0 limits, with no ECO. ``make handoff_sq`` writes its views into
``build/handoff_sq`` under the file names of A0 (database, DEF, GDS, netlist, SPEF, LEF, the SDC of
each mode and the Liberty of SS, TT and FF), and ``make handoff_check_sq`` reads them back. The LEF
is written from the derivative's routed database.

.. list-table:: Pins of the derivative
   :header-rows: 1
   :widths: 14 30 12 44

   * - side
     - ports
     - pins
     - placement
   * - north
     - ``m_axi_*``, ``prog_*``
     - 223
     - the east 150 um of the side, ``prog_*`` at the east end, M5
   * - east
     - ``cur_*``, ``cmd_*``
     - 261
     - ``cur_*`` in the south part beside the current-view banks, ``cmd_*`` in the north part, M4
   * - south
     - ``res_*``
     - 150
     - east half, M5
   * - west
     - ``apb_*``, ``scan_*``
     - 98
     - lower 80 um of the side, below the luma banks, M4
   * - southwest corner
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - 4
     - at the places of A0, within 10 um of the corner

The spans and pitches are given in the Interface, section The square derivative.

What differs for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - A0, B0, C0
     - derivative
   * - outline
     - 257.094 x 161.730 um
     - 189.0 x 189.0 um
   * - tile commands and current-view stream
     - south side
     - east side
   * - residual stream
     - east side
     - south side, east half
   * - AXI read master and progress reports
     - north side, progress at the west end
     - north side, east 150 um, progress at the east end
   * - APB and scan
     - west side, whole length
     - west side, lower 80 um
   * - limits
     - base limits (A0), B0 limits (B0, C0)
     - B0 limits, with no ECO
   * - ID register
     - 0x49565201 (A0, B0), 0x49565202 (C0)
     - 0x49565202
   * - hand-off folder
     - ``build/handoff``, ``build/handoff_b0``, ``build/handoff_c0``
     - ``build/handoff_sq``

Everything else that the SoC sees is as for C0: the port names and pin layers, the 736 signal
pins, the clock and reset pins at the southwest corner, the supply pins on the M8 and M9 mesh, the
form and exceptions of the timing views, and what the SoC must provide. The SoC's own IR drop to
the mesh pins adds to the block's, as for A0.

At sign-off, ``core_clk`` reaches the derivative's registers 240.2 ps after its pin at SS (mean
arrival; 187.3 ps at TT, 159.8 ps at FF), and ``apb_clk`` 173.8 ps. Its workload power is
68.58 mW at TT, 41.30 mW of it in the macros, and its static IR drop 0.336% per rail, both
estimates on the typical-only SRAM views (run record "Closure of the square derivative").
