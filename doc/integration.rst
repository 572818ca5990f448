Integration notes
=================

``ivr`` sits between the NoC on its north side, the transform stage on its east side, the
frame fetch on its south side, and the control bus and the test controller on its west side.
It takes the SoC's core clock at its southwest corner, where the SoC clock spine ends, an
APB clock and two resets, and its supply over the mesh on its top layers. Its behaviour at
the ports is specified in the Interface, and its implementation in the Specification. This
note lists what the SoC must provide around it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 35 30

   * - clock
     - frequency
     - inside the block
     - measured
   * - ``core_clk``
     - 1.125 GHz (888.89 ps)
     - insertion delay at most 350 ps at SS from the pin to the registers, skew at most
       80 ps
     - insertion 234.6 ps at SS, mean arrival 223 ps, skew 13.8 ps (run
       ``route_eco_ports``)
   * - ``apb_clk``
     - 200 MHz (5 ns)
     - own small tree, asynchronous to ``core_clk``
     - not measured separately

The insertion delay of ``core_clk`` is held to 350 ps so that the SoC can balance the block
with the encoder's other blocks. Port budgets count from the mean clock arrival at the
block's registers, so the SoC times its side of every core interface against that arrival.
``apb_clk`` needs no phase relation to ``core_clk``. In shift mode both clocks run at
100 MHz, ``scan_en`` is 1 and both resets are held inactive. Neither clock is divided inside
the block.

Resets
------

Both resets are active low, may be asserted at any time, and are synchronized inside the
block. Their minimum lengths are given in the Interface, section Resets, and apply with the
clock running.

``core_rst_n`` must reach the partners of the four core interfaces at the same time as the
block, as AXI4 and AXI4-Stream require: the command source, the current-view source, the
residual sink and the NoC port of the AXI read master. Outstanding reads and partly sent tiles
are then abandoned on both sides. The NoC port must drop every read that is outstanding at the
reset, so that no beat of it arrives afterwards, also not for an ID that the block issues
again. The block counts beats by ID and checks neither IDs nor ``m_axi_rlast``, so such a beat
would be written into a line of another picture. A partner must never be reset without the
block, nor the block without its partners. The progress reports are levels held by their
sources, which keep them through a reset of the block and need no reset with it. ``apb_rst_n``
is applied with the APB bridge.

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
     - ``core_clk``, ``core_rst_n`` (south edge, M5), ``apb_clk``, ``apb_rst_n`` (west edge,
       M4)
     - 4
     - within 10 um of the corner

The block has 736 signal pins. Every port meets a buffer inside the block. The supply pins
lie on the M8 and M9 mesh.

Port budgets
------------

Each budget is the part of the cycle that the SoC takes outside the block, counted from the
mean clock arrival at the block's registers. The minimum input and output delays are 0, so
the SoC holds inputs until that arrival and may sample outputs from it. Every input is
driven through ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF when the block is
timed.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - interface
     - ports
     - input and output delay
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

The return signal of each handshake is held to the budget of its interface.

What the SoC provides
---------------------

* ``core_clk`` and ``apb_clk`` at the southwest corner, and the resets as described above.
* A NoC port for a read-only AXI4 master with 4-bit IDs and no write channels. The block
  has no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER, and the NoC port sets them to
  its values for a normal data read. The port returns exactly ``m_axi_arlen`` + 1 beats for
  each read, only for outstanding IDs, and may interleave beats of different IDs. The
  sustained rate of 768 cycles a tile-candidate needs about 16% of the read channel. The
  strip schedule model keeps it at a read latency of 64 ``core_clk`` cycles (about 57 ns),
  and the testbench measures it at 40. The block may hold ``m_axi_rready`` low for up to 78
  cycles in a row.
* Progress reports from up to three layers. A layer that is not used has ``prog_valid`` tied
  to 0, and no command names it. A CTU row is reported only when the writes of its final
  pixels are visible to reads through the NoC.
* A command source and a base encoder that keep, for each layer, the two rules of the
  Interface, section Progress reports. Commands come in picture order, each within one
  picture of its layer's base, and the base starts picture P+1 only after every tile of
  picture P-1 of that layer has left the block.
* A current-view source that sends each tile's 384 beats in the order of the commands. The
  command and current-view sources may depend on each other in either order, because the
  block takes up to two current views ahead of its commands.
* A residual sink. It may hold ``res_tready`` low for as long as it needs.
* An APB bridge without PSTRB and PPROT, and a test controller on ``scan_en``,
  ``scan_in`` and ``scan_out``, with ``scan_en`` at 0 in functional operation.
* Base-view buffers at the committed addresses, aligned and sized as the Interface, section
  Registers, requires. Every layer reads the same buffers, and the layer field of a command
  only chooses whose reports gate it. The pixels must be final when the report that covers
  them arrives, and must stay unchanged until the tiles that read them have finished. A report
  one picture ahead releases the last lines of the picture before, so the base must keep
  picture P readable at the committed addresses while it reconstructs P+1. Where each picture
  is reconstructed into its own buffer, software commits the new addresses between pictures,
  and the block finishes the tiles of the old picture before it takes the new addresses.
* VDD and VSS on the block's mesh pins. The block's 2% static drop is counted from those
  pins, and the SoC's own drop to them is outside it.

Configuration sequence
----------------------

After power-up, software programs the block once both resets have been released.

1. Write PIC_SIZE, LUMA_BASE_LO and _HI, CB_BASE_LO and _HI, CR_BASE_LO and _HI, and STRIDE.
2. Write COMMIT.
3. Read STATUS until COMMIT_PENDING is 0 and CONFIG_VALID is 1.
4. Start the command source.

To change the configuration, software writes the new values and COMMIT at a picture
boundary and again reads STATUS until COMMIT_PENDING is 0. The core finishes the tiles that
it has accepted before it takes the new set, and commands offered in the meantime wait. The
sticky AXI_ERROR and STREAM_ERROR bits are read after each picture. They clear only when the
core takes a configuration, so software that wants to clear them writes COMMIT again.

After a core reset alone the core takes the committed set by itself, and software need not
act. After an APB reset the core keeps running on its own copy, but software must program
the registers and write COMMIT again before the next change, and at once if a commit was in
progress, because commands are then held until the next COMMIT.

Sign-off power assumption
-------------------------

Power is signed off at the typical corner on the activity of the sustained workload run of
the testbench, with ``core_clk`` at its signed-off period. The SRAM macros are taken at the
kit's Liberty figure, about 3.2 mW each at 1.125 GHz, which is more than the 1.6 mW (256x64)
and 2.8 mW (256x128) that the specification assumes, so nothing is added to them. The static
IR drop is held to 2% of the supply on each rail at that power. The macro figures rest on a
typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - limit or assumption
     - measured
   * - block power on the workload run
     -
     - not yet measured by sign-off, 98 mW at SS with default activity after placement (run
       ``pdn_drop``, estimate)
   * - of which SRAM macros
     - about 41 mW (estimate)
     - not yet measured by sign-off, 41 mW (run ``pdn_drop``, estimate)
   * - static IR drop, VDD and VSS
     - 2% each
     - not yet measured by sign-off, 1.04% and 1.29% after placement (run ``pdn_drop``,
       estimate)

Hand-off
--------

Two databases are delivered. A0 meets the base limits, and B0 is its ECO on the tightened
limits of the B0 stepping, with the same outline, pins and macros. Each comes with its GDS,
LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC, and B0 with the ECO's change count. The
die is 257.094 x 161.730 um (Specification, section Floorplan). The kit has no layout for the
SRAM macros, so the GDS holds them as empty cells at their places, and the SoC merges their
layout. The Liberty views are written from the constraints without their port driving cells,
so that no arc includes the driver that the block is timed with.
