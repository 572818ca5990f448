Specification of the inter-view reference and residual unit
============================================================

The inter-view reference and residual unit, ``ivr``, predicts the second view of a stereo
pair from the reconstructed first view, the base view. For each 64x64 tile of the dependent
view it fetches the base pixels that up to four disparity candidates point at, interpolates
them with the H.265 quarter-pel luma and eighth-pel chroma filters, subtracts the prediction
from the current tile and streams the residuals out with an 8x8 SAD for each candidate. The
encoder SoC has one such unit, clocked at 1.125 GHz in ASAP7.

The block is one flat level of about 52,000 placed instances and 13 SRAM macros, and it is
signed off at that level alone. Flat timing across a hierarchy therefore does not apply, and
the IR-drop limit is not shared with a lower level. Two databases are built from the same
RTL. A0 is closed on the base limits, and B0 is an ECO of the routed A0 that meets the
tightened limits of the B0 stepping.

What the block shows at its ports and registers, the prediction arithmetic included, is
specified in the Interface. This document describes how the block produces it and how it is
implemented. Figures that rest on the typical-only SRAM view are marked as estimates.

Data flow
---------

A tile command enters the command queue of the tile sequencer. The sequencer splits the tile
into strip jobs, looks up the base lines that each job needs in the tags of the base tile
cache and allocates a slot to every line that misses. A missing line waits until the
progress reports show its CTU row reconstructed, and is then filled over the AXI4 read
master. Once all lines of a job are valid, the sequencer reads the job's window rows from the
cache banks. The alignment crossbar rotates each row into an eight-output window and
replicates the picture edge where needed. The interpolator filters the window vertically and
then horizontally, and the residual and cost unit subtracts the prediction from the current
tile, which it has buffered from the current-view stream. One residual beat leaves the block
each cycle, with the SAD of every 8x8 block on the block's last row. The registers take the
configuration over APB in their own clock and hand it to the core by a handshake.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 25 55

   * - unit
     - modules
     - function
   * - tile sequencer
     - ``ivr_seq``, ``ivr_seq_*``
     - command queue, strip jobs, line tags and allocation, progress compare and grant, AXI
       read issue and fill, strip reads
   * - base tile cache
     - ``ivr_cache``
     - eight 256x64 luma banks and two 256x128 chroma banks with their address and write
       steering
   * - alignment crossbar
     - ``ivr_xbar``
     - 64-to-1 byte rotate of the 512-bit luma bus into a 15-pixel window, 32-to-1 rotate of
       the 256-bit chroma bus into an 11-sample window, edge replication
   * - interpolator
     - ``ivr_interp``, ``ivr_interp_*``
     - eight lanes, vertical pass on raw pixels, horizontal pass, rounding and clipping
   * - residual and cost
     - ``ivr_resid``, ``ivr_resid_*``
     - current-view double buffer in three 256x128 banks, residuals, 8x8 SAD, output FIFO
       and stream
   * - registers
     - ``ivr_regs``, ``ivr_regs_apb``, ``ivr_regs_core``
     - APB slave in ``apb_clk``, configuration commit and copy to ``core_clk``, status
   * - wrappers
     - ``ivr_sram_256x64``, ``ivr_sram_256x128``, ``ivr_clock_gate``, ``ivr_sync``,
       ``ivr_reset_sync``
     - SRAM macros, clock gates, two-flop synchronizers and reset synchronizers

The package ``ivr_pkg`` holds the lane count ``LANES``, which is 8. Eight lanes match the 8x8
block, the eight-residual beat and the eight-output window. Another value in the accepted
range of 6 to 12 would leave lanes idle on the 64-pixel tile or would not fit the 128-bit
beat.

Base tile cache
---------------

A cache line holds 64 luma pixels by 8 rows with the matching 32x4 Cb and 32x4 Cr samples,
768 bytes in all. Line (cx, ry) covers luma columns 64cx to 64cx+63 and rows 8ry to 8ry+7,
and chroma columns 32cx to 32cx+31 and rows 4ry to 4ry+3. The cache has 32 line slots. The
tag of a slot holds the line column (6 bits), the line row (9 bits), the picture tag
(2 bits) and the layer (2 bits). The line's CTU row is ry >> 3.

.. list-table:: Cache bank map
   :header-rows: 1
   :widths: 22 16 16 46

   * - bank
     - macro
     - word
     - address and content
   * - luma bank g (0 to 7)
     - 256x64
     - 8 pixels
     - address slot*8 + row holds pixels 8g to 8g+7 of luma row ``row`` (0 to 7) of the
       slot's line
   * - chroma bank h (0, 1)
     - 256x128
     - 16 samples
     - address slot*8 + row holds samples 16h to 16h+15 of Cb row ``row`` (0 to 3), address
       slot*8 + 4 + row the same of Cr row ``row``

The 32 slots fill the ten banks exactly. Because a luma bank always holds the same pixel
group, a 15-pixel luma window touches at most three luma banks and reads each of them from a
single line, also where the window runs into the next line column. An 11-sample chroma
window reads each chroma bank at most once. The luma banks drive a 512-bit bus and the
chroma banks a separate 256-bit bus, each with its own rotate and window register, so a luma
row and a chroma row can be read in the same cycle.

The current view is double-buffered in three more 256x128 banks. A tile takes 384 words of
16 bytes in the order of the stream, and tile k of the commands since the core reset goes to
slot k mod 2.

.. list-table:: Current-view buffer map
   :header-rows: 1
   :widths: 30 30 40

   * - words (bank = word / 256)
     - slot
     - content
   * - 0 to 255 (bank 0)
     - slot 0
     - luma rows 0 to 63, four words a row
   * - 256 to 383 (bank 1)
     - slot 0
     - Cb rows 0 to 31, then Cr rows 0 to 31, two words a row
   * - 384 to 511 (bank 1)
     - slot 1
     - luma rows 0 to 31
   * - 512 to 767 (bank 2)
     - slot 1
     - luma rows 32 to 63, Cb and Cr

Within a slot, luma row r and column group k lie at word r*4 + k, Cb at 256 + r*2 + k and Cr
at 320 + r*2 + k. A strip of eight columns reads one half of a word. Bank 1 is the only bank
that holds parts of both slots, so it is where a current-view write and a residual read of
different tiles can meet. The read goes first, as the Interface states.

Strip schedule and pipeline
---------------------------

A tile-candidate is processed in strips eight output columns wide, eight luma strips of 64
rows and eight chroma strips of 32 rows (four of Cb and four of Cr), and each cycle produces
one output row of a strip. The candidates of a tile run strip position by strip position,
and each luma strip is followed by the chroma strip of the same position and candidate. The
resulting output order is given in the Interface, section Output order.

A luma strip reads 71 window rows, rows yi-3 to yi+67 where yi is the candidate's integer row
for output row 0, and a chroma strip reads 35 rows, yi-1 to yi+33. The first 7 luma and the
first 3 chroma rows are margin rows, which complete no output row. Because the vertical pass
works on raw pixels, a strip's margin rows only need to be read into its window. They are
read while the strip of the other plane runs, which uses the other banks, bus and window.
This keeps the schedule at one output row a cycle, where margin rows read in line would cost
8 x 71 + 8 x 35 = 848 cycles a tile-candidate. Filtering vertically first gives the same
samples as the standard's horizontal-first order, because for 8-bit video the first pass has
no rounding.

.. list-table:: Strip pipeline
   :header-rows: 1
   :widths: 55 20 25

   * - step
     - unit
     - cycle or latency
   * - row request granted, bank addresses registered at the macros
     - sequencer, cache
     - cycle 0
   * - SRAM read, bank wire, rotate and edge select into the window register
     - cache, crossbar
     - cycle 1
   * - window row available to the interpolator
     - crossbar
     - cycle 2
   * - vertical pass (two stages), horizontal pass with rounding and clipping (two stages)
     - interpolator
     - 5 cycles from window row to predicted samples (``INTERP_LATENCY``)
   * - current-view read, residual, absolute sum, SAD and output FIFO
     - residual and cost
     - 3 cycles from predicted samples to ``res_tvalid``

The cache hit latency, from the granted row request to the aligned window row, is therefore
three cycles, within the limit of four. The rotate amount and the edge masks are decoded a
cycle early and registered, so the read cycle holds only the SRAM read, the bank wire, the
rotate and the edge select.

The strip pipeline never stalls. The sequencer holds one credit for each of the 16 entries
of the residual output FIFO, issues an output row only against a credit, and gets the
credit back one cycle after the beat leaves on the residual stream. Holding ``res_tready``
low therefore stops new rows at the sequencer and never loses a row in flight.

Line residency
--------------

.. list-table:: Slot states
   :header-rows: 1
   :widths: 20 80

   * - state
     - meaning
   * - FREE
     - holds no line
   * - WAIT
     - tag written, waiting for its progress grant
   * - GRANTED
     - grant bit set, waiting for its reads to be issued
   * - FILLING
     - reads issued, beats arriving
   * - VALID
     - all 48 beats written, evictable once no queued or running strip job still needs it

Every strip of every accepted tile is a job, numbered in order, and a job needs at most two
line columns of ten line rows. An allocator walks the jobs in order ahead of the strip
reader. For each line that a job needs, a tag hit marks the slot as used by the job, and a
miss takes the lowest free or evictable slot, writes the tag and sets it to WAIT. When no slot
is free the allocator waits, and only the oldest unstarted job may then take the slots that
the running job frees. A job starts reading when all its lines are VALID. Because one job
never needs more than 20 of the 32 slots, the block always makes progress.

A candidate's region is 71 pixels wide and spans up to three line columns and ten line rows,
so the cache can never hold two whole tiles' regions at once. Lines are therefore kept by
line column. A line column is freed after the last strip that reads it, and the next tile's
new column is filled into the freed slots while the tile goes on. The block sustains 768
cycles a tile-candidate when the integer horizontal disparities (dvx >>> 2) of a tile's
candidates lie within 58 pixels of each other and their integer vertical offsets (dvy >>> 2)
are equal. The union of the regions is then at most 71 + 58 = 129 pixels wide, which fits
three line columns from any start offset (63 + 129 = 192), so a tile uses at most 30 slots.
Outside that spread the allocator refetches lines and the block slows down, but it never
stops.

Line coordinates are clamped to the picture before the tag lookup and the progress compare,
as H.265 clamps reference samples. Windows at the left and right picture edges repeat the
edge sample through the edge select after the rotate, and rows above and below the picture
repeat by clamping the line row. No fetch therefore leaves the plane, and the last tile row
of a picture waits for the last CTU row that the picture has.

Progress grant
--------------

The progress report of each layer is registered at the north edge in every cycle. In the next
cycle every WAIT slot is compared with the registered report of its layer, a two-bit tag
compare and a six-bit row compare for each slot, and every match sets its slot's grant bit at
the end of that cycle, all in parallel. A report that releases any number of lines thus
grants them all within two cycles, as the requirements ask. The compare cycle has only
registered inputs and no pick. The pick among granted slots happens later, at AR issue, with
the lowest slot index first. The grant rule itself, including the case of a report that is
one picture ahead, is given in the Interface, section Progress reports.

Line-state protocol model
-------------------------

The line-state protocol of the sequencer (free, waiting, granted, filling, valid, in use by a
strip, evictable, with progress gating, picture change, configuration apply and a core reset
in mid-fill) is model-checked in Murphi, one model of the messages and one of the sequencer's
pipeline cycle by cycle, each at the smallest size at which requests collide. ``make model``
runs them outside CI. The models check ownership of each slot, the data of each line, the
order of fills and jobs, and freedom from deadlock.

.. list-table:: Model findings and decisions
   :header-rows: 1
   :widths: 30 45 25

   * - finding or decision
     - resolution in the design
     - test from its counterexample
   * - no model run is recorded yet
     -
     -

Throughput
----------

.. list-table:: Throughput at 3840x2160 and 120 pictures a second
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - samples a tile-candidate (64x64 luma, two 32x32 chroma)
     - 4,096 + 2 x 1,024 = 6,144
   * - cycles a tile-candidate at 8 lanes
     - 6,144 / 8 = 768
   * - tiles a picture (the last tile row counted whole)
     - 60 x 34 = 2,040
   * - cycles a second with four candidates
     - 2,040 x 4 x 768 x 120 = 752,025,600
   * - share of 1.125 GHz
     - 66.8%, about two thirds
   * - measured, cycles a tile-candidate (testbench run ``workload``, FIGURE tile_cycles)
     - not yet measured

The sustained figure holds within the disparity spread above, with the base rows reported,
the residual stream not held and the current view offered ahead. The testbench measures it as
the cycles between the last residual beats of the first and the last tile of a run, divided
by the tile-candidates of every tile after the first. With four candidates a tile takes
3,072 cycles, in which the next tile's new line column (10 lines of 48 beats) must arrive
over AXI, about 16% of the read channel.

Critical paths
--------------

The luma read cycle carries the SRAM clock-to-output (240 ps with the 10% derate, an
estimate), up to about 60 um of buffered bank wire, a six-level byte rotate and the edge
select. That is about 650 to 750 ps (estimate) against 846 ps left after the 27 ps setup
uncertainty and the register setup. The compare-and-grant cycle holds registered inputs and
the compares of every waiting slot, as described above. The filter lanes are pipelined so
that no stage has more than about three adder levels.

The SRAM clock pins hang on the register tree with no designed offset, so that the skew
budget stays whole. Their 50 ps hold (55 ps derated, an estimate) is met with one or two
delay buffers on each of the 1,282 address, data and enable inputs of the macros, about 2% of
the standard-cell area (estimate).

Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 10 25 25 40

   * - count
     - macro
     - wrapper
     - use
   * - 8
     - ``fakeram_256x64``
     - ``ivr_sram_256x64``
     - luma cache
   * - 2
     - ``fakeram_256x128``
     - ``ivr_sram_256x128``
     - chroma cache
   * - 3
     - ``fakeram_256x128``
     - ``ivr_sram_256x128``
     - current-view double buffer

The macros are single-port with a read latency of one cycle. Their pins lie on the left edge
on M4, with the read data at the lower end, the write data in the middle and the address,
controls and clock at the upper end. Their only timing view is typical. The constraints
derate the macro arcs by 10% (clock-to-output 218 ps to 240 ps, setup and hold 50 ps to
55 ps), and every figure that rests on them is an estimate. The kit's simulation model ORs a
write into the old word, so the project uses its own model of each macro, with a plain
overwrite and an unknown read when the macro is not enabled, for RTL and netlist simulation.

Clocking
--------

``core_clk`` (888.89 ps) enters at the southwest corner, where the SoC clock spine ends. A
buffered trunk on M6 and M7, with a double-width and double-spacing rule, carries it to the
centroid of the registers, and a balanced tree spreads it from there to the registers and the
SRAM clock pins. The farthest sinks are about 355 um of wire from the pin. With RVT clock
cells that would take about 475 ps and with LVT about 380 ps, both over the 350 ps limit, so
the clock cells are SLVT (``BUFx12``, ``BUFx16f`` and the clock gates) and the clock wire is
estimated on M5 and M6.

.. list-table:: core_clk insertion delay at SS
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - budget
     - measured
   * - port buffer and trunk
     - 90 ps
     - not yet measured
   * - tree from the trunk end to the sinks
     - 220 ps
     - not yet measured
   * - margin
     - 40 ps
     -
   * - insertion delay (limit)
     - 350 ps
     - not yet measured

.. list-table:: core_clk skew
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - budget
     - measured
   * - spread of the tree (target of the tree builder)
     - 40 ps
     - not yet measured
   * - registers on port paths, from the mean arrival
     - within 30 ps
     - not yet measured
   * - skew (limit)
     - 80 ps
     - not yet measured

The remaining 40 ps of skew covers the change from estimated to extracted clock wire and the
corners. Port budgets count from the mean clock arrival at the registers, which is why the
port registers are held close to it.

Clock gates, behind ``ivr_clock_gate`` with the test enable on ``scan_en``, gate the
interpolator lanes and the residual and cost pipeline when no row is in flight. The tree
builder balances the gated branches with the free ones. ``apb_clk`` (5 ns) has its own small
tree in the southwest.

The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer, or
in a core register that loads the configuration transfer register while the synchronized
handshake holds it stable. These paths are bounded to one ``core_clk`` period (888 ps) and
have no hold check. The reset inputs are bounded the same way, because their release is
taken up by the reset synchronizers.

Resets
------

Each clock domain has a reset synchronizer of two flops with asynchronous assertion and
synchronous release. Its output forces the domain's handshake outputs (``cmd_ready``,
``cur_tready``, ``res_tvalid``, ``m_axi_arvalid`` and ``m_axi_rready`` in the core,
``apb_pready`` in the APB domain) low from the instant the reset asserts. It is the
synchronous reset of every other register of the domain, because no ASAP7 scan flop has an
asynchronous reset, and it is ORed into every clock-gate enable so that gated registers are
reset too.

What each reset does at the ports and the minimum lengths are stated in the Interface,
section Resets. The core minimum of 16 ``core_clk`` cycles covers the two cycles of the reset
synchronizer, the cycle in which the clock gates open, the first edge that clears every
register, and the two stages of the acknowledge synchronizer of the configuration handshake.
That synchronizer has no reset and must show the true acknowledge by the end of the reset,
because the core raises a new request only while it sees the acknowledge low. The APB
minimum of 4 ``apb_clk`` cycles covers its synchronizer and the first clearing edge. Both
minimums apply with the clock running.

Scan
----

Full scan uses eight balanced chains of ``SDFH`` flops. The flops are swapped after the
floorplan, and the chains are stitched by location after the first global placement. The
``apb_clk`` flops form one end of one chain behind a lockup latch, because the two clock
trees are not balanced with each other. The reset synchronizers and the crossing
synchronizers stay out of the chains. In ``shift`` mode both clocks run at 100 MHz,
``scan_en`` is held at 1 and the resets are held inactive. The clock gates pass the clock in
shift through their test enable.

.. list-table:: Scan
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - chains
     - 8, on ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - flops a chain
     - from the trial synthesis
   * - shift clock
     - 100 MHz on both clocks
   * - shift budget at the scan ports
     - 3 ns in and out

Floorplan
---------

The die is a rectangle of 1.6:1, sized so that standard cells, taps and macros fill 52% of
the core at the start of placement. The core area is the macro area plus the cell area,
divided by 0.52, and its height is the square root of that area over 1.6. With the first
estimate of 6,300 um2 of cells this gives about 241 x 151 um. The trial synthesis replaces
the estimate, and the outline is fixed at RTL freeze.

.. list-table:: Outline
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - shape
     - rectangle, 1.6:1 (width to height)
   * - utilization at the start of placement
     - 52%
   * - macro area
     - 8 x 16.72 x 42.0 + 5 x 16.72 x 84.0 = 12,640 um2
   * - standard-cell area
     - from the trial synthesis (first estimate 6,300 um2)
   * - die outline
     - from the trial synthesis
   * - clock and reset pins
     - within 10 um of the southwest corner

::

      north: progress pins (west), AXI pins (centre)
     +-------------------------------------------------------------------+
     |     | L0 FN  L1 N   L2 FN  L3 N  | C0 FN  C1 N |                   |
     | seq |   luma rotate and window   |             |                   |
     |     | L4 S   L5 FS  L6 S   L7 FS |   chroma    |   residual        |
     |     |                            |   rotate    |   and cost        |  east:
     |            interpolator lanes                  |                   |  residual
     | registers, crossings,                     | V0 N   V1 FN   V2 N    |  pins
     | command queue                             |                        |
     +-------------------------------------------------------------------+
      southwest: clocks and resets
      south: command pins (west), current-view pins (centre)

The eight luma banks form two rows of two facing pairs north of the centre, each pair with its
pins toward a vertical channel of about 10 um. The lower row is mirrored top to bottom, so
the read-data pins of both rows face a horizontal band of about 16 um between them, which
holds the luma rotate and window register. No luma bank is then more than about 60 um of
wire from the rotate. The chroma pair stands east of the luma block with its own rotate below
its channel. The three current-view banks sit in the southeast beside the residual unit and
the east pins. The sequencer takes the northwest, with the progress and AXI logic near its
pins, and the APB registers, the crossings and the command queue take the southwest. AXI
pins lie above the bank rows and reach the fill registers over the macros on M5 and above.

Macros are placed by query, at N, FN, FS or S only and on the manufacturing grid, with
halos and a partial blockage over each pin channel that keeps its placement density low.
That room is kept for the hold and slew buffers of the B0 ECO, which will want the same
channels as the read paths. Signals are routed on M2 to M7 and clock nets on M4 to M7, within
the M1 to M7 that the requirements allow. Pins are on M4 on the east and west sides and on M5
on the north and south sides, as listed in the Integration notes, section Pins. Macros block
M1 to M4, so M5 to M7 cross them.

Power grid and IR drop
----------------------

.. list-table:: Power grid
   :header-rows: 1
   :widths: 12 18 20 50

   * - layer
     - direction
     - width and pitch
     - use
   * - M1, M2
     - along the rows
     - 0.018 um, 0.54 um
     - standard-cell rails
   * - M5
     - vertical
     - 0.12 um, 5.4 um
     - straps over the whole core, macros included, meeting the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um, 5.4 um
     - straps over the whole core, macros included
   * - M7
     - vertical
     - 0.544 um, 10.8 um
     - straps that join the M5 and M6 straps to the mesh
   * - M8, M9
     - horizontal, vertical
     - 1.6 um, 21.6 um
     - mesh carrying the block's supply pins

The M7 straps are needed because M6 and M8 run in the same direction, so the mesh would
never meet the M6 straps without them. Static IR drop is held to 2% of the supply on each
rail (VDD and VSS), measured from the block's supply pins on the mesh.

The specification's macro power for IR is 1.6 mW for each 256x64 and 2.8 mW for each
256x128. The kit's Liberty gives each macro, of either size, 1.345 pJ on each clock edge and
129 uW of leakage. The static power analysis counts both edges, so each macro takes about
3.2 mW at 1.125 GHz (3.03 mW internal and 0.13 mW leakage, from the timer's power report of
one macro with its clock at 888.89 ps). That is more than the specification's figure for
either macro, so the sign-off power setting adds nothing to the macros, and the IR analysis
carries about 14 mW more macro power than the specification assumes. These macro figures
rest on the typical-only view and are estimates. SLVT cells stay under 28% of all cells.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - limit or assumption
     - measured
   * - macro power, 8 x 256x64 and 5 x 256x128
     - 26.8 mW assumed, about 41 mW in the analysis (estimate)
     - not yet measured
   * - block power on the workload run
     -
     - not yet measured
   * - static IR drop, VDD
     - 2%
     - not yet measured
   * - static IR drop, VSS
     - 2%
     - not yet measured
   * - SLVT share of cells
     - 28%
     - not yet measured

Implementation margins of A0
----------------------------

A0 is closed on the base limits, and the flow works to margins on hold and transition that
cover three risks of its own. The typical-only SRAM view leaves the macros' real hold and
clock-to-output unknown. The 5% OCV acts on the part of each clock path below the point where
launch and capture part, which the flow sees only as estimated wire until the clock is
routed. Slacks and slews move when estimated parasitics are replaced by extracted ones. The
margins below are estimates and are checked against the extracted results of the first
routed run.

.. list-table:: Hold margin, at FF
   :header-rows: 1
   :widths: 25 55 20

   * - risk
     - basis
     - allowance
   * - typical-only SRAM view
     - The constraints derate the macro arcs by 10%, which adds 5 ps to the 50 ps hold at
       each macro input.
     - 5 ps at macro inputs
   * - OCV on split branches
     - The 220 ps tree at SS takes about 130 ps at FF. A pair whose clocks part near its
       top has about 100 ps of clock path that is not shared, and 5% of that is 5 ps.
     - 5 ps
   * - estimated to extracted parasitics
     - Hold paths are short and dominated by cells, but the clock branches carry about 50 ps
       of wire delay at FF, and a 10% change in their extracted RC moves an arrival by about
       5 ps.
     - 5 ps
   * - hold margin of the flow
     - It is applied above the 5 ps hold uncertainty at every endpoint.
     - 10 ps (15 ps in effect at macro inputs)

.. list-table:: Transition margin
   :header-rows: 1
   :widths: 25 55 20

   * - risk
     - basis
     - allowance
   * - typical-only SRAM view
     - The read-data nets are short and buffered at the macro edge, so their slew stays well
       inside the limit.
     - none
   * - OCV on split branches
     - OCV acts on delay, not on transition.
     - none
   * - estimated to extracted parasitics
     - The extracted capacitance and resistance of long nets differ from the estimate by
       about 10%.
     - 10%
   * - slew margin of the flow
     - Data nets are repaired to 90 ps and clock nets to 54 ps.
     - 10%

The clock tree is built to 50 ps, below the 54 ps that the margin asks, because a clock
buffer resized in the B0 ECO moves the arrival of every register below it. With these
margins the repaired hold endpoints of A0 keep about 5 ps over the base uncertainty after
extraction, which covers the 5 ps that B0 adds, and the data nets between 80 and 90 ps are
the main work left to the ECO.

ECO for the B0 stepping
-----------------------

B0 adopts the foundry's revised aging rules, which were issued too late for A0. A0 tapes out
on the base limits, so both databases are delivered. The ECO makes no functional change.

.. list-table:: Limits of A0 and B0 (SS, 0.63 V, 100 C, 5% OCV, hold also at FF)
   :header-rows: 1
   :widths: 40 30 30

   * - limit
     - A0
     - B0
   * - setup uncertainty, WNS
     - 27 ps, WNS >= 0
     - 27 ps, WNS >= 0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition, data
     - 100 ps
     - 80 ps
   * - maximum transition, clock
     - 60 ps
     - 50 ps
   * - standard-cell instances added, resized or moved
     -
     - at most 4% (about 2,080 at 52,000)
   * - hold buffers
     -
     - at most 10% of standard-cell area

The outline, the pins, the macros, the clock tree's topology and its leaf assignments are
frozen. Clock buffers may be resized. The ECO is a script on the routed A0 database, and it
proceeds in this order:

1. Time the routed A0 with extracted parasitics against the B0 limits, and count the hold
   endpoints at FF and the data and clock nets over 80 ps and 50 ps.
2. Insert hold buffers on data paths, and resize or buffer for slew, clock buffers by
   resizing only.
3. Legalize with every unchanged cell locked, and route the changed nets incrementally.
4. Prove the result equivalent to the frozen RTL and sign it off again under
   ``signoff/ivr_b0.toml``, which includes the same limits, lists what is frozen and adds
   the B0 targets.
5. Count the changed instances and the hold-buffer area against their limits.

The RTL and the scripts of A0 stay unchanged, so the A0 database can always be rebuilt.

.. list-table:: ECO results
   :header-rows: 1
   :widths: 55 20 25

   * - figure
     - limit
     - measured
   * - B0 hold violations on the routed A0
     -
     - from the ECO run
   * - B0 transition violations on the routed A0 (data, clock)
     -
     - from the ECO run
   * - standard-cell instances changed
     - 4%
     - from the ECO run
   * - hold-buffer area over standard-cell area
     - 10%
     - from the ECO run
   * - WNS after the ECO
     - >= 0
     - from the ECO run
