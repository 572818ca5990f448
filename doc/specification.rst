Specification of the inter-view reference and residual unit
============================================================

The inter-view reference and residual unit, ``ivr``, predicts the second view of a stereo
pair from the reconstructed first view, the base view. For each 64x64 tile of the dependent
view it fetches the base pixels that up to four disparity candidates point at, interpolates
them with the H.265 quarter-pel luma and eighth-pel chroma filters, subtracts the prediction
from the current tile and streams the residuals out with an 8x8 SAD for each candidate. The
encoder SoC has one such unit, clocked at 1.125 GHz in ASAP7.

The block is one level with 13 SRAM macros and no sub-block of its own, and it is signed off
at that level alone. Flat timing across a hierarchy therefore does not apply, and the IR-drop
limit is not shared with a lower level. In the release 1.1 run (clean ``make signoff`` of
commit cbe2209), synthesis gives 50,406 standard cells, and with taps, the scan enable tree,
port buffers and the repairs of the layout flow the routed A0 holds 69,092 instances, 13 SRAM
macros and 6,627 taps among them (section Cell count and area). Two databases are built from
the same RTL. A0 is closed on the base limits, and B0 is an ECO of the routed A0 that meets the
tightened limits of the B0 stepping.

What the block shows at its ports and registers, the prediction arithmetic included, is
specified in the Interface. This document describes how the block produces it and how it is
implemented. Measured figures name the run that gave them: testbench runs by their ``+test``
name, checks by their make target, and synthesis and layout runs by their name in the
project's run table. Figures that rest on the typical-only SRAM view are marked as estimates.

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
     - address slot*8 + row holds pixels 8k to 8k+7 of luma row ``row`` (0 to 7) of the
       slot's line, where k = (g - 2 * (row mod 4)) mod 8
   * - chroma bank h (0, 1)
     - 256x128
     - 16 samples
     - address slot*8 + row holds samples 16k to 16k+15 of Cb row ``row`` (0 to 3), where
       k = (h + row) mod 2, and address slot*8 + 4 + row the same of Cr row ``row``

The 32 slots fill the ten banks exactly. The bank of each pixel group turns with the row:
luma row r of a line starts at bank 2(r mod 4), and chroma row r at chroma bank r mod 2.
Consecutive rows of a strip therefore read different banks, and a fill beat does not wait
behind a whole strip. Within a row the eight groups still lie in eight different banks, so a
15-pixel luma window touches at most three luma banks and reads each of them from a single
line, also where the window runs into the next line column. The strip engines turn their bank
masks for each row a cycle ahead, and the sequencer adds 16 pixels (or samples) for each step
of skew to the rotate amount when it forms the row request. The only logic that the skew adds
to the read cycle is the select of the left edge sample among four banks (two for chroma),
which runs beside the six-level rotate and is shallower than it. An 11-sample chroma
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

A strip's margin rows are read as soon as its lines are valid. When they become valid late in
the strip of the other plane, the margin rows run straight into the strip's own rows, and the
next strip's margin rows follow at once. The luma banks can therefore be read for up to 78
cycles in a row (7 + 64 + 7) and the chroma banks for up to 38 (3 + 32 + 3), as the strip
schedule model of ``make refmodel`` gives them.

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
   * - vertical pass, horizontal pass with rounding and clipping
     - interpolator
     - 5 cycles from window row to predicted samples (``INTERP_LATENCY``)
   * - current-view read, residual, absolute sum, SAD and output FIFO
     - residual and cost
     - 3 cycles from predicted samples to ``res_tvalid``

The cache hit latency, from the granted row request to the aligned window row, is therefore
three cycles, within the limit of four. The rotate amount and the edge masks are decoded a
cycle early and registered, so the read cycle holds only the SRAM read, the bank wire, the
rotate and the edge select.

Each filter of the interpolator registers its tap enables already decoded, forms its partial
products without sign extension, and registers its carry-save tree after level 4 of 6. Levels
5 and 6 and the carry-propagate add form the next stage. Each pair of lanes registers its own
copy of the nine vertical results that it reads, so the vertical row does not fan out to all
eight lanes. The row's valid bit and sideband leave the interpolator two cycles ahead of the
predicted samples, so that the residual unit registers the current-view read at its macros in
time to meet them.

The strip pipeline never stalls. The sequencer holds one credit for each of the 16 entries
of the residual output FIFO, issues an output row only against a credit, and gets the
credit back one cycle after the beat leaves on the residual stream. From the row request to
the returned credit the loop takes 11 cycles with ``res_tready`` high, which the 16 credits
cover. Holding ``res_tready`` low therefore stops new rows at the sequencer and never loses a
row in flight.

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
     - all 48 beats written into the banks, evictable once no queued or running strip job
       still needs it

Every strip of every accepted tile is a job, numbered in order, and a job needs at most two
line columns of ten line rows. An allocator walks the jobs in order ahead of the strip
reader. For each line that a job needs, a tag hit marks the slot as used by the job, and a
miss takes the lowest free or evictable slot, writes the tag and sets it to WAIT. The lookup
and the tag write happen in the same cycle, so two consecutive jobs that share a line never
give it two slots. When no slot is free the allocator waits, and only the oldest unstarted
job may then take the slots that the running job frees. A job starts reading when all its
lines are VALID. Because one job never needs more than 20 of the 32 slots, the block always
makes progress.

A slot is released by a sticky flag, not by comparing job numbers at eviction time. The flag
is set in the first cycle in which the slot's last-use job number is older than the oldest
unfinished job, long before the number could wrap, and it is cleared when the allocator
touches the slot. When the allocator touches a slot in the cycle in which its last user
finishes, the touch wins and the slot stays in use.

A VALID slot that no job still needs is freed when its picture tag is two behind the
registered report of its layer, or two behind a job of its layer that the allocator is
walking, and also while the registered ``prog_valid`` of its layer is 0, because the layer's
tag is then unknown and may move on by any number of pictures. Without this rule a line would
stay until its two-bit tag came round, and a tile of the picture four later would hit it. When
the allocator takes such a slot for a miss in the cycle in which it is freed, the allocator's
write wins. The rule is safe because no unfinished job is ever two pictures behind its base
(Interface, section Progress reports), and a line that a queued or running job needs is never
released.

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
the end of that cycle, all in parallel. A report that releases any number of lines thus grants
them all within two cycles, as the requirements ask. The compare cycle has only registered
inputs and no pick. An assertion in the sequencer checks in every testbench run that each
waiting slot whose compare matches is GRANTED in the next cycle. The grant rule itself,
including the case of a report that is one picture ahead, is given in the Interface, section
Progress reports.

Line fill
---------

Granted slots are read lowest slot index first. Each read takes a free entry of the 16-entry
read tracker, whose index is its AXI ID. From the grant, the first read of a line takes seven
cycles: the pick, three cycles for the row offset (the line row times the stride, three bits a
cycle), the base add, the handover to the issue register and the AR register. With no read in
flight, the first read of a line that a report at the ports in cycle n releases is therefore
presented in cycle n+9.

Each R beat is first held in a capture register, takes its place in its read as it leaves it,
and is then written into its bank. A beat whose bank a strip read is using waits in the fill
buffer. The buffer has four entries, the capture register included (``FILL_ENTRIES`` of
``ivr_seq_fetch``), and each entry carries its beat's slot, plane, row and beat number, so the
beats of one read can be written in any order and the read's tracker entry is freed when its
last beat arrives. The oldest held beat whose banks are free is written first. ``m_axi_rready``
is 0 only while all four entries are full. A strip reads a luma bank pair in at most two
consecutive rows, so a held beat usually waits a cycle or two. Only where the whole window lies
above or below the picture and repeats one picture row, or a chroma window needs both chroma
banks, does a strip hold the same banks for its whole run, so ``m_axi_rready`` never stays low
for more than 78 cycles while a beat is offered. The tracker counts a beat in the cycle after
its write, and a line becomes VALID when its 48th beat has been written into the banks, not
when it has arrived.

Four entries with the skewed banks give 768 cycles a tile-candidate for two to four
candidates within the spread, at read latencies of 1 and 40 cycles and for regions nine and
ten line rows tall (``make spread_two`` and run ``workload``).

A beat with an error response is written as it came, and the fetch unit sets its sticky
``axi_error`` flag. A core reset clears the tracker, the fill buffer and every slot, and the
AXI partner drops the reads that were outstanding (Integration notes, section Resets).

Line-state protocol model
-------------------------

The line-state protocol of the sequencer is model-checked in Murphi with two models, which
``make model`` runs outside CI in about 7.5 minutes on four threads. The message model has the
commands, the progress reports of each layer with picture tags modulo 4, the parallel grant,
AR issue on a tracker, R beats that arrive in any order between IDs and in order within one,
line VALID, allocation with hits and evictions, strip jobs that start and finish in order,
picture changes, a configuration apply and a core reset in mid-fill. A message that a state
does not expect is an error. The cycle model has the registered progress, the compare and
grant of every waiting slot in one cycle, the AR pick and AR register, the tracker, the fill
buffer behind strip reads, the in-order allocator with its last-use job numbers, and strip
jobs that start when their lines are VALID, with every unit reading the registers at the
start of the cycle.

.. list-table:: Properties checked by both models
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - A slot holds one tag, no two slots hold the same tag, and a beat is written only into
       a slot that is FILLING for the tag of its read.
   * - data
     - A line is granted only when its base rows are reconstructed and still held in memory.
       A job starts only on VALID slots of its own tag and picture, with every beat written.
   * - order
     - Jobs start and finish in order. A line that a report releases is granted by the end of
       the next cycle (cycle model).
   * - deadlock
     - From every reachable state all accepted jobs can complete while progress reports keep
       coming.

The sizes are the smallest at which requests collide: three slots, jobs of two lines, two
jobs queued, two CTU rows, tags modulo 4, two tracker entries, and lines filled by two reads
of two and one beats.

.. list-table:: Model runs (``make model``, four threads)
   :header-rows: 1
   :widths: 34 10 10 22 12 12

   * - run
     - slots
     - layers
     - lines a picture
     - states
     - time
   * - ``lines_two_layers``, message model
     - 3
     - 2
     - 2 (one pair)
     - 1,522,989
     - 95 s
   * - ``lines_one_layer``, message model
     - 3
     - 1
     - 3 (three pairs)
     - 739,302
     - 39 s
   * - ``pipeline``, cycle model
     - 3
     - 1
     - 3 (two pairs)
     - 669,483
     - 175 s

With every rule of the next table in place, both models pass every property. The models leave
out the line addresses and the 16 reads and 48 beats of a real line, error responses, the bank
and row of each read and write (a strip read blocks a held fill beat in any cycle in which it
runs), the overlap of one strip's margin rows with the other plane's strip (one job reads at a
time), the depth of the fill buffer (one entry) and the configuration handshake across the
clock domains. More than one layer in the cycle model, and three line pairs with two layers in
the message model, each ran past five minutes and are not checked. Pictures, tags and job
numbers are stored relative to the base's picture and the oldest job, which leaves the
behaviour unchanged.

Each rule that the models made necessary is a constant in the model. ``make model`` also runs
the model with each such rule taken out and requires its counterexample, so every finding can
be reproduced with one command.

.. list-table:: Model findings and decisions
   :header-rows: 1
   :widths: 24 24 26 26

   * - finding or decision
     - counterexample without it (run, states, time)
     - resolution in the design
     - testbench cover
   * - A VALID line two pictures behind its layer's report is freed.
     - A tile of the picture four later hits the old line (``lines_no_stale_flush``, 808,694,
       12 s).
     - Stale lines are freed against the registered report and against the job being
       allocated (section Line residency).
     - Testbench run ``progress``: a report two pictures ahead drops the lines, the base content
       changes, and the tile of the picture four later must read them again and match (covers
       ``stale_line_dropped`` and ``stale_line_read_again`` of ``make bench_covers``).
   * - A slot is released by a flag, not by comparing last-use numbers.
     - A slot last used half the number range ago looks in use for ever
       (``lines_last_use_compare``, 5,224,974, 79 s).
     - Sticky release flag (section Line residency).
     - Testbench run ``spread``: one tile fills 30 slots and nine tiles share one line, so that
       later tiles evict slots last used more than half the job-number range ago, and the job
       numbers wrap (covers ``evict_past_half_range`` and ``job_number_wrap``).
   * - The allocator's touch wins over a release in the same cycle.
     - A slot is released while the next job holds it (``pipeline_release_wins``, 44,732,
       2 s).
     - The touch wins (section Line residency).
     - Testbench run ``spread`` evicts slots while consecutive jobs share lines, without
       aiming at the cycle.
   * - The allocator's write wins over the stale-line flush in the same cycle.
     - A job holds a FREE slot (``pipeline_flush_wins``, 60,213, 3 s).
     - The write wins (section Line residency).
     - Testbench run ``progress``: a tile two pictures ahead takes a slot that its own walk makes
       stale, in the same cycle (cover ``flush_with_allocation``).
   * - A line is VALID when its last beat is written, not when it arrives.
     - A job reads a row still held behind a strip read (``pipeline_valid_on_arrival``,
       58,020, 2 s).
     - The tracker counts written beats (section Line fill).
     - In testbench runs ``workload`` and ``stalls`` fill beats meet strip reads as the
       traffic falls. A run that holds a line's last beat on purpose is planned.
   * - The AXI partner drops its outstanding reads at a core reset.
     - A beat arrives for an idle tracker entry (``lines_partner_keeps_reads``, 6,802, 0 s).
     - An obligation on the SoC (Integration notes, section Resets). The block checks no ID.
     - Testbench runs ``core_reset`` and ``reset_sweep``, whose AXI slave is reset with the
       block while reads are outstanding.
   * - A report one picture ahead grants every line.
     - A command of the previous picture waits for ever (``lines_no_grant_ahead``, 66,931,
       1 s).
     - Second clause of the grant rule (Interface, section Progress reports).
     - Testbench run ``progress`` (the report of picture 1 releases the last tile row of
       picture 0, and tags wrap from 3 to 0).
   * - A held fill beat carries its own destination.
     - Decision of the models, no counterexample run.
     - Fill buffer entries carry slot, plane, row and beat (section Line fill).
     - Every testbench run with fills.
   * - The allocator looks up and writes a tag in the same cycle.
     - Not modelled. A pipelined lookup would give one line two slots.
     - As built (section Line residency).
     - Testbench run ``workload``, in which consecutive jobs share lines and no line is
       fetched twice.
   * - Commands keep picture order within one picture of the base, the base starts P+1 only
       after every tile of P-1 has finished, and picture P stays readable while P+1 is
       reconstructed.
     - Assumed by both models.
     - Obligations on the SoC (Interface, section Progress reports, and Integration notes,
       section What the SoC provides).
     - The testbench's command and progress sources keep them in every run.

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
     - 768.00 (55,296 cycles for 72 tile-candidates)

The sustained figure holds within the disparity spread of section Line residency, with the
base rows reported, the residual stream not held and the current view offered ahead. With
four candidates a tile takes 3,072 cycles, in which the next tile's new line column (10 lines
of 48 beats) must arrive over AXI, about 16% of the read channel.

The testbench run ``workload`` measures the figure on one tile row of a 1280x192 picture,
20 tiles of four candidates at integer horizontal offsets 0, 21, 37 and 58 pixels in a random
order, equal integer vertical offsets and random fractions. Reads are answered after 40
``core_clk`` cycles (about 45 ns) with ``m_axi_arready`` high and no gaps in the R channel,
and the run fails if any line is fetched twice. The figure is the number of cycles from the
first residual beat of the third tile to the last beat of the last tile, divided by the
tile-candidates of those tiles.

The strip schedule model of ``make refmodel`` runs twelve tiles a run with a read latency of
64 cycles, one R beat a cycle and 32 slots, without bank conflicts between fills and strips,
and reports the worst of 11 horizontal alignments.

.. list-table:: Strip schedule model (``make refmodel``)
   :header-rows: 1
   :widths: 20 30 50

   * - candidates
     - spread of integer dvx
     - cycles a tile-candidate
   * - 4
     - 0 to 59 pixels
     - 768.0
   * - 4
     - 64, 80 and 96 pixels
     - 1,017, 1,041 and 1,119
   * - 4
     - 128 pixels
     - 2,484
   * - 2
     - 0 to 58 pixels
     - 768.0
   * - 2
     - 96 pixels
     - 1,676
   * - 1
     - none
     - 777.5 to 820.5

A tile of two candidates can hold up to 30 slots, so the next tile's new line column is
allocated only when the current tile's leftmost column is freed, after the Cr strip at
position 4, 960 of the tile's 1,536 cycles in, and its up to 480 beats must arrive in the 576
cycles that remain. That needs about 0.83 beats a cycle while the strips run, or about 0.9 with
a read latency of 40 cycles, which the skewed banks give. The directed test ``make
spread_two`` runs the workload with two and with three candidates, one at integer offset 0 and
the others within 58 pixels of it, reads answered after 40 and after 1 cycle, and regions nine
and ten line rows tall, and measures 768.00 cycles a tile-candidate at every level. Tiles of
one candidate have half the time, and the strip schedule model, which leaves out bank
conflicts, gives 777.5 to 820.5 cycles a tile-candidate for them. The 768-cycle figure
therefore applies to tiles of two to four candidates.

Critical paths
--------------

The luma read cycle carries the SRAM clock-to-output (240 ps with the 10% derate, an
estimate), up to about 60 um of buffered bank wire, a six-level byte rotate and the edge
select. That is about 650 to 750 ps (estimate) against 846 ps left after the 27 ps setup
uncertainty and the register setup. After placement the luma read had 114 ps of slack and the
chroma read 132 ps with ideal clocks (run ``place_outline``, estimates).

The interpolator filters were the worst paths of every placement before their carry-save tree
was registered after level 4. Placement puts a pair of inverters on most single-fanout
full-adder nets, 20 to 45 ps a pair, and the scan flops need 41 to 48 ps of setup against about
30 ps for the flop that synthesis times. Synthesis therefore aims 15 ps early at every
register. On the routed and repaired A0 the worst setup path runs from ``cur_tvalid`` into the
current-view store, at +7.7 ps at SS by the sign-off timing (run ``route_eco_ports``).

The SRAM clock pins hang on the register tree with no designed offset, so that the skew
budget stays whole. Their 50 ps hold (55 ps derated, an estimate) is met with one or two
delay buffers on each of the 1,282 address, data and enable inputs of the macros. All hold
buffers of the routed A0 take 1.61% of the standard-cell area, against the 2% estimated for
the macro inputs alone (run ``route_eco_ports``).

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
buffered trunk on M6 and M7 carries it to the centroid of the registers, and a balanced tree
spreads it from there to the registers and the SRAM clock pins. The trunk is routed at the
least width with double spacing, because the width table of M6 and M7 allows no width between
the least and five times it. The farthest sinks are about 355 um of wire from the pin. With
RVT clock cells that would take about 475 ps and with LVT about 380 ps, both over the 350 ps
limit, so the clock cells are SLVT (``BUFx12f``, ``BUFx16f`` and the clock gates) and the
tree is built with its wire estimated on M5, to a skew of 40 ps and a clock slew of 50 ps.

The SRAM clock pins stay on ``core_clk`` while the tree is built, and the tree builder gives
each macro a leaf of its own, balanced with the registers of its branch at 240 to 250 ps. Pins
hung afterwards on the nearest free leaf came out at up to 316 ps against registers at 232 to
251 ps, because no leaf stands over the macros (run ``cts_macro_clocks``).

.. list-table:: core_clk insertion delay at SS, extracted (run ``route_eco_ports``)
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - budget
     - measured
   * - port buffer and trunk, to the trunk end at (122.0, 68.3) um
     - 90 ps
     - 61 ps
   * - tree from the trunk end to the sinks
     - 220 ps
     - 148 to 173 ps
   * - margin
     - 40 ps
     -
   * - insertion delay (limit)
     - 350 ps
     - 234.6 ps (``make clock_check``), mean arrival 223 ps (sign-off)

.. list-table:: core_clk skew (run ``route_eco_ports``)
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - budget
     - measured
   * - spread of the tree (target of the tree builder)
     - 40 ps
     - 24.9, 20.2 and 18.0 ps at SS, TT and FF, extracted (``make clock_check``)
   * - registers on port paths, from the mean arrival
     - within 30 ps
     - 8.0 ps (sign-off clocks check)
   * - skew (limit)
     - 80 ps
     - 13.8 ps (sign-off clocks check)
   * - largest clock slew
     - 60 ps
     - 38.0 ps at TT (sign-off)

The remaining 40 ps of skew covers the change from estimated to extracted clock wire and the
corners. With the clock wire estimated on M5 the same tree gives 275.5 ps and 26.8 ps at SS.
Port budgets count from the mean clock arrival at the registers, which is why the port
registers are held close to it. The sign-off clocks check measures that spread, and the
project's own checks do not repeat it.

Clock gates, behind ``ivr_clock_gate`` with the test enable on ``scan_en``, gate the
interpolator lanes and the residual and cost pipeline when no row is in flight. Synthesis also
infers a clock gate for every group of 8 or more register bits loaded under one enable (533 in
all) in place of the enable's feedback multiplexer, and the scan swap moves the test enable of
each onto ``scan_en``, so that these gates are open while the chains shift. The tree builder
balances the gated branches with the free ones. ``apb_clk`` (5 ns) has its own small tree in the
southwest.

The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer, or
in a core register that loads the configuration transfer register while the synchronized
handshake holds it stable. These paths are bounded to one ``core_clk`` period (888 ps) and
have no hold check. The reset inputs are bounded the same way, because their release is
taken up by the reset synchronizers.

Configuration crossing
----------------------

The registers have one submodule in each clock, ``ivr_regs_apb`` and ``ivr_regs_core``, and
every synchronizer sits in the submodule that receives. The committed set, the transfer
register and the core copy keep only the 145 bits that the core uses: width and height from
bit 3, the luma base and stride from bit 6, and the chroma bases and stride from bit 5. The
programmed registers keep every bit, so that they read back as written.

.. list-table:: Configuration handshake
   :header-rows: 1
   :widths: 25 75

   * - event
     - condition and effect
   * - answer (APB)
     - The request is seen high, the acknowledge is low and a committed set is held. The
       transfer register takes the committed set, the acknowledge rises and COMMIT_PENDING
       clears.
   * - acknowledge falls (APB)
     - The request is seen low.
   * - request rises (core)
     - The request is low, the acknowledge is seen low, the core holds no configuration or a
       commit is wanted, ``cfg_hold`` has been high in each of the two previous cycles, and
       the sequencer reports ``core_idle``.
   * - capture (core)
     - The request is high and the acknowledge is seen high. The core copy takes the transfer
       register, CONFIG_VALID is set and the request falls. ``cfg_apply`` is 1 in the next
       cycle, with the new values already on the configuration outputs.
   * - commit wanted (core)
     - Follows the synchronized COMMIT_PENDING only while the request is low, the
       acknowledge is seen low and no request is being raised, and clears at capture.
   * - ``cfg_hold`` (core)
     - 1 while the core holds no configuration or a commit is wanted. The sequencer holds
       ``cmd_ready`` at 0 while it is 1.

The two-cycle wait covers the sequencer's flop lags. Its ``cmd_ready`` follows ``cfg_hold``
one cycle late, and its ``core_idle`` follows an accepted command one cycle late, so without
the wait a command accepted as ``cfg_hold`` rose could run under the new configuration and
meet the cache invalidation in mid-tile. ``cmd_ready`` must therefore fall no later than one
cycle after ``cfg_hold`` rises, and ``core_idle`` no later than one cycle after the edge that
accepts a command. Another stage in either path needs one more cycle of wait.

The transfer register changes only at an answer, which needs the acknowledge low, so it is
stable for as long as the acknowledge is high. It has no reset, so a capture that overlaps an
APB reset still reads one whole set. The acknowledge and COMMIT_PENDING synchronizers have no
reset either, because the core raises a request only while it sees the acknowledge low.
COMMIT_PENDING falls at the same APB edge at which the acknowledge rises, but through its own
synchronizer it can show one core cycle later. The wanted flag follows it only between
handshakes, so that this late view cannot start a second request.

.. list-table:: Resets during the configuration handshake
   :header-rows: 1
   :widths: 12 28 60

   * - reset
     - phase
     - outcome
   * - core
     - no handshake
     - The core copy is cleared and ``cfg_hold`` is 1. After the release the core requests
       the committed set, or waits for a COMMIT if there is none.
   * - core
     - request up, not yet seen by APB
     - APB may see a short request and answer it, which clears COMMIT_PENDING. The core,
       holding nothing, requests again after the release.
   * - core
     - acknowledge up, before or after the capture
     - The request falls and APB drops the acknowledge. The core waits until it sees the
       acknowledge low, then requests.
   * - APB
     - no handshake
     - The programmed and committed sets and COMMIT_PENDING clear, and the core keeps its
       copy. A core that has seen COMMIT_PENDING but not yet raised its request drops
       ``cfg_hold``.
   * - APB
     - request up, not answered
     - The request waits for the next COMMIT, with ``cfg_hold`` at 1.
   * - APB
     - acknowledge up, not yet captured
     - The acknowledge lasted at least one ``apb_clk`` cycle, so the core sees it and
       captures the stable transfer register, the set committed before the reset.
   * - APB
     - captured, acknowledge up
     - The acknowledge clears, and the core sees it low and returns to idle.
   * - both
     - any
     - The core holds nothing and APB has no committed set, so ``cfg_hold`` is 1 and the
       request stays up until the next COMMIT.

APB read data and ``apb_pslverr`` are decoded from the address in the access phase, without a
register. A registered read would return the reset value for an access whose setup phase lies
in an APB reset and whose access phase completes in the first cycle after it. The path from
the address to the read data has 1.0 ns (5.0 ns less two 2.0 ns port budgets).

BUSY, AXI_ERROR and STREAM_ERROR come from flops of the sequencer and the residual unit and
cross to ``apb_clk`` without a register of their own, so they must stay flop outputs.
CORE_IN_RESET is taken from the core reset synchronizer, which asserts asynchronously, so it
reads 1 even with ``core_clk`` stopped.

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
section Resets. The core minimum of 16 ``core_clk`` cycles is set by the configuration
handshake. A core reset asserted at time A drops the request at the first core edge T0, no
later than A + 0.89 ns. APB may have sampled the old request at an edge up to T0 and answer
it by T0 + 10 ns, and the core's acknowledge synchronizer shows that answer by T0 + 12.7 ns,
counting one cycle for metastability. With the reset held for 16 cycles, the synchronized
reset releases at T0 + 17 cycles, T0 + 15.1 ns, so any stale acknowledge has risen and been
seen before the first cycle in which the core may raise a new request, with about 2.4 ns to
spare. The APB minimum of 4 ``apb_clk`` cycles covers its synchronizer and the first clearing
edge. Both minimums apply with the clock running.

Scan
----

Full scan uses eight balanced chains of ``SDFH`` flops. The flops are swapped after the
floorplan, and the chains are stitched by location after the first global placement. The
``apb_clk`` flops form the end of chain 0 behind the lockup latch ``scan_lockup_0``, because
the two clock trees are not balanced with each other, and no chain passes from an ``apb_clk``
flop into a ``core_clk`` flop. The reset synchronizers and the crossing synchronizers stay out
of the chains. ``scan_en`` reaches every scan flop and clock gate through a buffer tree built
by location after placement. In ``shift`` mode both clocks run at 100 MHz, ``scan_en`` is
held at 1 and the resets are held inactive. The clock gates pass the clock in shift through
their test enable.

.. list-table:: Scan
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - chains
     - 8, on ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - flops a chain
     - 1,243 or 1,244 (run ``place_outline``)
   * - shift clock
     - 100 MHz on both clocks
   * - shift budget at the scan ports
     - 3 ns in and out

``make scan_check`` shifts through every chain of the stitched netlist. The A0 flow times the
scan paths in the functional mode only, so the shift-mode hold check of ``scan_out[0]``
against ``core_clk`` is first repaired in the B0 ECO (section ECO for the B0 stepping).

RTL freeze
----------

The RTL is frozen at commit becbad0, and the outline is fixed with it. A later change of the
RTL needs a reason from a report, a review finding or a failing test. The layout runs quoted
in this document were made on the RTL of commit aa6a387, which differs from the frozen RTL
only by 19 sequencer registers (108 bits) that drive nothing and that synthesis already
removed. The flow is run again from synthesis on the frozen RTL, and that run is the one that
is signed off.

Three faults seen at the ports changed the RTL after release 1.4, each with a directed test
that failed before the change: the row-offset partial products of the line fetch (``make
stride_reads``), the drop of stale lines while a report is invalid (``make stale_report``) and
the bank mapping of the cache (``make spread_two``). Every level was laid out again from
synthesis on the changed RTL, B0 and C0 by their ECOs on the new A0 and B0.

Floorplan
---------

The die is a rectangle of 1.6:1, sized so that standard cells, taps and macros fill 52% of
the core at the floorplan. The core area is the cell, tap and macro area divided by 0.52, its
height is the square root of that area over 1.6, and both sides are rounded to the 0.054 um
site and the 0.27 um row. The trial synthesis at 52% gives the outline below (run
``synth_trial``), which is fixed at RTL freeze.

.. list-table:: Outline
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - shape
     - rectangle, 1.6:1 (width to height)
   * - standard-cell area, synthesis
     - 8,253.3 um2 (run ``synth_trial``)
   * - taps
     - 7,683 cells, 224.0 um2
   * - macro area, LEF outlines
     - 8 x 16.72 x 42.0 + 5 x 16.72 x 84.0 = 12,640 um2
   * - core
     - 254.934 x 159.570 um, 591 rows, 40,680 um2
   * - die, with a core margin of 1.08 um
     - 257.094 x 161.730 um, 41,580 um2
   * - utilization at the floorplan
     - 51.9% (run ``place_outline``, ``make floorplan_check``)
   * - clock and reset pins
     - within 10 um of the southwest corner, at 1.980 and 3.948 um from it

The scan swap adds 724 um2 before placement, which raises the utilization at the start of
placement to 53.7%. The netlist of the RTL of aa6a387, with its extra interpolator
registers, fills 52.1% of the core before the swap.

::

      north: progress pins (west), AXI pins (centre)
     +-------------------------------------------------------------------+
     |     | L0 FN  L1 N   L2 FN  L3 N  | C0 FN  C1 N |                   |
     | seq |   luma rotate and window   |             |                   |
     |     | L4 S   L5 FS  L6 S   L7 FS |   chroma    |   residual        |
     |     |                            |   rotate    |   and cost        |  east:
     |            interpolator lanes                  |                   |  residual
     | registers, crossings,                     | V0 FS   V1 S   V2 FS   |  pins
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
channels as the read paths. The blockages are soft from the clock tree on, so the repairs of
A0 may use the channels too. The macro pins are 24 nm squares on M4, and each bank is lowered
by up to seven rows from its planned place so that its pins lie on the M4 tracks, which the
router needs to reach them. Signals are routed on M2 to M7 and clock nets on M4 to M7, within
the M1 to M7 that the requirements allow. Pins are on M4 on the east and west sides and on M5
on the north and south sides, as listed in the Integration notes, section Pins. Macros block
M1 to M4, so M5 to M7 cross them.

Every port meets a ``BUFx4f`` buffer inside the block, placed after routing, because the
sign-off electrical check fails a port that meets logic directly. On the A0 of run
``route_eco_ports`` that put buffers on 163 ports.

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
     - 0.12 um, 2.7 um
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
     - 1.6 um, 10.8 um
     - mesh carrying the block's supply pins

The M7 straps are needed because M6 and M8 run in the same direction, so the mesh would
never meet the M6 straps without them. M8 and M9 carry no signals, so their pitch costs
nothing in routing. The M5 straps every 2.7 um give the rails twice the via stacks of the
first 5.4 um pitch and take 12% of the M5 tracks. Static IR drop is held to 2% of the supply
on each rail (VDD and VSS), measured from the block's supply pins on the mesh.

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
   :widths: 40 25 35

   * - figure
     - limit or assumption
     - measured
   * - macro power, 8 x 256x64 and 5 x 256x128
     - 26.8 mW assumed, about 41 mW in the analysis (estimate)
     - not yet measured by sign-off, 41 mW of the 98 mW below (run ``pdn_drop``, estimate)
   * - block power on the workload run
     -
     - not yet measured by sign-off, 98 mW at SS with default activity after placement
       (run ``pdn_drop``, estimate)
   * - static IR drop, VDD
     - 2%
     - not yet measured by sign-off, 1.04% after placement (run ``pdn_drop``, estimate)
   * - static IR drop, VSS
     - 2%
     - not yet measured by sign-off, 1.29% after placement (run ``pdn_drop``, estimate)
   * - SLVT share of cells
     - 28%
     - 3.8% (run ``route_eco_ports``)

Implementation margins of A0
----------------------------

A0 is closed on the base limits, and the flow works to margins on hold and transition that
cover three risks of its own. The typical-only SRAM view leaves the macros' real hold and
clock-to-output unknown. The 5% OCV acts on the part of each clock path below the point where
launch and capture part, which the flow sees only as estimated wire until the clock is
routed. Slacks and slews move when estimated parasitics are replaced by extracted ones.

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

.. list-table:: Margins measured on the routed A0
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - aim
     - measured
   * - worst hold slack at FF, 5 ps uncertainty
     - 10 ps
     - +12.1 ps (sign-off, run ``route_eco_ports``)
   * - worst hold slack at FF, 10 ps uncertainty (B0)
     - 5 ps
     - 1 endpoint short, ``scan_out[0]`` in shift at -8.3 ps in the layout's view (run
       ``eco_b0``)
   * - largest data transition at SS
     - 90 ps
     - 77.7 ps, at ``m_axi_arsize[0]`` (run ``route_eco_ports``)
   * - largest clock transition at SS
     - 50 ps
     - 50.6 ps at two leaf buffer inputs, with extracted parasitics (run ``eco_b0``)

The margins held everywhere except at two clock pins, 0.6 ps and 0.4 ps over the tree's
target, and at the one scan output whose shift-mode hold the A0 flow does not time. Sign-off
measured that output at +18.8 ps on A0 with 5 ps of uncertainty, because it takes its
reference register at the FF mean arrival, where the layout takes one register for both
corners.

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
   * - standard-cell instances added, resized, moved or removed
     -
     - at most 4% of the routed A0 (2,498 of 62,452 in release 1.1)
   * - hold buffers
     -
     - at most 10% of standard-cell area

The outline, the pins, the macros, the clock tree's topology and its leaf assignments are
frozen. Clock buffers may be resized in place. The ECO is a script on the routed and filled
A0 database, and it proceeds in this order:

1. Remove the fill, and time the A0 with extracted parasitics against the B0 limits in the
   functional and the shift mode, each at SS and FF. Count the hold and setup endpoints and
   the data and clock pins over 80 ps and 50 ps.
2. Resize the clock drivers within 2% of the clock limit, then repair data slew and hold
   with the tree held. Hold is repaired to 5 ps beyond the 10 ps uncertainty.
3. Legalize with every unchanged cell locked, route the changed nets again and fill.
4. Prove the result equivalent to the RTL (``make eco_b0_equiv``) and sign it off again
   under the B0 configuration, which includes the same limits, lists what is frozen and adds
   the B0 targets.
5. Count the changed instances and the hold-buffer area from the A0 and B0 layouts
   (``make eco_b0_count``).

The RTL and the scripts of A0 stay unchanged, so the A0 database can always be rebuilt.

.. list-table:: ECO results (run ``eco_b0``, on the A0 of run ``route_eco_ports``)
   :header-rows: 1
   :widths: 45 20 35

   * - figure
     - limit
     - measured
   * - B0 hold violations on the routed A0
     -
     - 1, ``scan_out[0]`` in shift at FF (-8.3 ps)
   * - B0 transition violations on the routed A0 (data, clock)
     -
     - 0 data, 2 clock pins (50.4 and 50.6 ps at SS)
   * - changes
     -
     - 3 clock drivers resized, 4 slew and 4 hold buffers added, 3 data cells resized by the
       hold repair, 2 cells moved beside a resized clock driver
   * - standard-cell instances changed
     - 4%
     - 16 of 86,026 (0.02%)
   * - hold-buffer area over standard-cell area
     - 10%
     - 1.61% (178.9 of 11,093.4 um2)
   * - WNS after the ECO, functional at SS (sign-off)
     - >= 0
     - +7.8 ps
   * - worst hold after the ECO, functional and shift at FF (sign-off)
     - >= 0
     - +7.1 ps
   * - equivalence with the RTL
     -
     - proved, 1,545 points

The table is from the ECO on the A0 of the RTL of aa6a387. In the release 1.1 run (clean
``make signoff`` of commit cbe2209), the ECO on the A0 of the frozen RTL added 458 cells (444
slew buffers and 14 hold buffers), resized 75 (4 clock drivers) and moved 3, so 536 of 62,452
standard cells changed (0.86%, ``make eco_b0_count``). Hold buffers take 2.78% of cell area
(275.8 of 9,911.1 um2). The B0 sign-off of that run gives +21.2 ps of setup slack at SS and
+8.6 ps of hold slack at FF, and the B0 netlist is proved equal to the RTL at 1,545 points. The
resized clock drivers and the A0 cell count of the B0 configuration are taken from that run.

Spare cells
-----------

Every production block keeps spare cells in its base layers, so that a late fix can be made in
metal alone. The spares are placed after the scan chains are stitched, since a scan flop with a
tied clock would stop the stitch, and before legalization, which leaves them where they stand
(``flow/spares.tcl``, settings in ``flow/settings/spares.tcl``).

A cluster of spares serves the gates of a fix within its reach. An ECO net of 20 um costs less
than 5 ps of wire at SS, so every standard-cell site must lie within 20 um of a cluster,
counted as Manhattan distance, which is the length of the wire. A grid of pitches px and py
leaves the centre of each cell of the grid (px + py) / 2 from its nearest point, so the grid is
laid for a reach of 19.5 um, 0.5 um short of the limit for the cluster's own width. Over the
core, about 255 by 160 um, that gives 12 by 9 points at 21.2 by 17.7 um. Points that fall
on a macro or its halo move to the nearest free rows, points that another cluster already covers
are dropped, and a cluster is added in each gap that remains, such as the 2 um strip between luma
bank 3 and chroma bank 0. Four clusters more, with twice the logic, stand at the cells of the
command pins, at the drivers of ``apb_prdata``, and at the register unit's two halves, since
those hold the block's control logic and are where a functional fix lands first.

.. list-table:: Spare cells (``make floorplan_check`` on the placed A0 of release 1.2)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - clusters
     - 95: 89 on the grid (59 kept, 30 moved off macros), 2 in gaps, 4 extra
   * - mix of a cluster, LVT
     - NAND2x1 2, NOR2x1 2, AOI22x1, OAI22x1, INVx1 2, INVx2, BUFx2, one flop (DFFHQNx1 or
       SDFHx1 in turn), XNOR2x1 or BUFx3 in turn, TIELOx1, TIEHIx1; the extra clusters hold
       twice the logic
   * - spare cells
     - 1,374, 137.6 um2 (1.48% of the placed standard-cell area, limit 1.5%)
   * - farthest site from a cluster
     - 19.55 um (limit 20 um)

The mix follows what a control fix needs: two-input gates, the complex gates that a
multiplexer or comparator maps to, an XNOR for equality, inverters and buffers in two strengths,
and flops with and without scan. Whole drives are used, because the flow bars the fractional
drives (``xp``) for their pin access, and the XNOR2 and the stronger buffer stand in alternate
clusters to keep the set within 1.5% of the cell area. The C0 change was estimated at 40 to 70
gates and 3 flops, and every kind is held at least four times over its use in C0 (section C0
stepping). The spares run at LVT, the threshold voltage that the command path of C0 needs.

Every input is tied low through the tie-low cell of its cluster, the flop's clock pin included,
and outputs stay open. The tie-high cell is there for the constants of an ECO. Logic and tie
cells and both tie nets are dont_touch, so no repair sizes, buffers or removes them. The flops
are not, because a dont_touch flop stops the tree builder; with their clock tied they are no
sinks of the tree. Spares count in every figure: cells, area and, as leakage, power. The B0 ECO
uses none of them.

C0 stepping
-----------

C0 adds the sticky STATUS bit COMMAND_ERROR and reads the ID 0x49565202 (Interface, sections
Command error and Registers). It is a metal-only change on the base layers of B0, so its masks
differ from B0 above the cells only. The RTL and testbench changes are patches in ``eco/c0/``
that make applies to copies in ``build/ivr_c0``; the patches change neither ``rtl/`` nor ``tb/``.

The ECO (``make eco_c0``, ``mk/eco_c0.mk``) runs on the routed B0 database:

1. Synthesize the patched RTL with the A0 synthesis script. This netlist is the reference of
   C0's equivalence check.
2. Compare it with the B0 netlist (``scripts/c0_cones.py``). Every compare point is an output
   port or a data or enable input of a register, clock gate or macro. A point whose cone has the
   same structure as in the A0 synthesis netlist, buffers and sizes aside, is equal; the others
   are simulated in both netlists on 4,096 random patterns and on 262,144 patterns in which
   each cone input is held at 0 or 1 in blocks of 64, so that a full register address is met.
   Points that exist only in the new netlist are the new registers. In release 1.2 the
   difference is ``apb_prdata[0]``, ``[1]`` and ``[6]`` and the three new registers
   (the sticky flag and its two synchronizer stages).
3. Take those cones whole, back to registers, macros and ports, and map them a second time
   with every cell but the spare kinds barred, at LVT, for delay (``tools/c0_map.tcl``). Each
   cone input arrives as it does in B0 at SS (``flow/c0_arrivals.tcl``), and each output is
   required 120 ps after the latest input of its own cone (``scripts/c0_timing.py``). The
   command ports arrive 210 to 250 ps after the registers of the committed picture size, so
   the comparisons are built from the register side and the command fields enter late.
4. Give each gate and register a free spare of its kind (``scripts/c0_assign.py``). Gates are
   pulled to where their connections lie, taken the most constrained first, and then moved
   between free spares while the wire of the patch, with the nets of the command path counted
   four times, shrinks. The choice is then made again by timing (``scripts/c0_place_timing.py``):
   the patch is timed on its spares from the slow NLDM tables with half-perimeter wires at the
   platform's signal RC, each input arriving as in B0, and a seeded annealing moves gates and
   registers among free spares of their kind, or swaps two, against the sum of the arrivals at
   the outputs (the sticky flag's four times) and the square of each ps over 75 ps at the far
   end of a net that a spare gate drives. A register keeps its kind of flop, so that the
   synchronizer stages stay on plain flops. A cone input comes from the copy of its net, behind buffers, that lies
   nearest its loads, or behind inverters through one spare inverter more, so that no timed
   net of B0 gets a long branch. A new register joins the nearest leaf of its clock's ungated
   tree whose arrival lies within 10 ps of the median leaf, and takes its register's name.
5. Connect the spares in the database and remove the wires of every net whose pins changed
   (``flow/eco_c0.tcl``). No cell is added, removed, moved or resized, and the fill stays, which
   the script checks. The touched nets are then routed in a scratch layout in which every other
   net is special wiring with its shapes as drawn, and their wiring is spliced into the edited
   layout (``scripts/c0_hold_nets.py``, ``flow/eco_c0_route.tcl``). Every net of B0 that C0
   does not route again keeps its wiring line for line, which ``make handoff_c0_check`` checks.
6. Repair transitions on the extracted result in two rounds (``flow/eco_c0_repair.tcl``). A net
   over 75 ps, 5 ps under the limit since the flow's extraction reads up to 3% under sign-off's,
   hands its loads in the patch to a free spare buffer, or to a pair of one cluster: its INVx2
   driving, behind an INVx1 or a NAND2 or NOR2 with its inputs joined, chosen by drive resistance times estimated load
   (0.22 fF per um of half perimeter and 0.6 fF a pin) and taken only where it cuts that figure
   by a tenth and the delay it adds leaves the routed setup margin of 15 ps. Each round routes
   only the nets it touched, as in step 5.

The result is proved equal to the resynthesized patched RTL and signed off under
``signoff/ivr_c0.toml`` on the B0 limits, frozen to the B0 base layers. The synchronizer
stages and the sticky flag stay out of the scan chains: the stages as every crossing
synchronizer does, the flag because joining it to a chain would reroute the chain, which C0
does not change.

Cell count and area
-------------------

In the layout of commit 6d12475 (release 1.2) the routed A0 holds 64,082 standard cells, the 1,374
spares among them, with 10,018.6 um2 of area, against 50,406 cells and 7,549.3 um2 in the
synthesized netlist of the frozen RTL. Cell area grows by 33% and the instance count by 27%. Taps, end caps,
fill and the SRAM macros are counted apart. The kinds are told apart by master where the library
fixes the function, and otherwise by the instance names that the flow and the tool give the cells
that they insert:

.. list-table:: Kinds of cell
   :header-rows: 1
   :widths: 28 32 40

   * - kind
     - known by
     - made by
   * - flops
     - masters ``SDFH``, ``DFFH``, ``DFFASRHQN``
     - synthesis, swapped to ``SDFH`` after the floorplan, resized by the repairs
   * - clock gates
     - master ``ICG``
     - the RTL's ``ivr_clock_gate`` (2), and synthesis for each group of 8 or more register bits
       under one enable (533, names ``clockgate*``)
   * - lockup latch
     - master ``DLL``
     - scan stitching (``scan_lockup_0``)
   * - tie cells
     - masters ``TIEHI``, ``TIELO``
     - synthesis, and the slew and capacitance repair after legalization, which gives each tied
       pin a cell of its own (names ending in ``_N``)
   * - clock-tree buffers
     - names ``clkbuf_*``
     - the tree builder (``clkbuf_LEVEL_*``, ``clkbuf_leaf_*``)
   * - port buffers
     - names ``port_buffer_*``
     - the routing ECO stage, on every port that met logic
   * - scan enable and scan output buffers
     - names ``scan_enable_buffer_*``, ``scan_out_buffer_*``
     - scan stitching
   * - hold buffers
     - names ``hold*``
     - hold repair after the tree, after routing and in the B0 ECO
   * - repair buffers and inverters
     - names ``load_slew*``, ``pair_buffer_*``
     - slew and capacitance repair from legalization on (``load_slew``), and the buffers that
       replace inverter pairs after setup repair (``pair_buffer_``)
   * - logic
     - every other cell
     - synthesis (names ``_N_``), resized by the repairs

.. include:: cell_breakdown.inc

Most of the growth is the 8,165 repair buffers and inverters (863.8 um2), 7,756 of which the slew
and capacitance repair after legalization adds, and the 3,255 hold buffers (274.8 um2). The scan
swap adds 820 um2 to the flops, the scan enable and scan output buffers 157.5 um2 and the clock
tree 65.6 um2. The synthesized logic loses 610 cells, 602 of them inverters that stood in pairs on
nets of one load and that are merged into 301 buffers after setup repair, but its cells gain
24.7 um2 in resizing. The B0 ECO adds 458 cells and 33.7 um2.

The 1.25 GHz grade
------------------

The grade runs ``core_clk`` at 800 ps for the SoC's faster bin, in the slot of A0: the same
outline of 257.094 x 161.730 um, the same pins in the same order, the same ports, ``apb_clk``,
modes and scan ports. Its function is that of C0, so it reads the ID 0x49565202, and the SoC tells
it apart from C0 by its fuse bin. It is a new design on all layers, signed off as the level
``ivr_1g25`` on the B0 limits (10 ps of hold uncertainty, 80 ps data and 50 ps clock transitions)
with setup at SS with 27 ps of uncertainty and 5% OCV, and no ECO follows it. A 3840x2160 view at
144 pictures a second with four candidates takes 2,040 x 4 x 768 x 144 = 902,430,720 cycles a
second, 72.2% of 1.25 GHz, so ``LANES`` stays at 8 and 768 cycles a tile-candidate stays the
target.

The grade's RTL is the released RTL with the C0 patch, with whole files of the modules that it
changes in ``rtl_1g25/``. The floorplan keeps A0's outline, pins and clock trunk and may move
macros. The spare cells are placed as in A0 of release 1.2, after the stitch, with the same reach
and mix.

Figures marked as estimates rest on the SRAM view or on the plan; the cycle counts are those of
the grade's RTL. The figures of the released A0 that they start from are those of the routed A0
of release 1.2 (clean run of 2ba2f92), timed at SS with its extraction.

Timing at 800 ps
~~~~~~~~~~~~~~~~

A register-to-register path has 800 ps less 27 ps of setup uncertainty and the setup of a scan
flop, 41 to 48 ps, which leaves 725 to 732 ps before OCV. OCV makes every cell and net of the data
path and the launching clock 5% slower and the capturing clock 5% faster. On the part of the two
clock paths that is not shared it takes about 20 ps (16.2 ps on the luma read of the released A0),
which leaves 705 to 712 ps of derated delay for the clock-to-output, the logic and the wire, or
671 to 678 ps before the derate.

At a port the budget counts from the mean clock arrival, which sign-off takes at a reference
register with the late derate against a capturing register with the early derate, and no common
path is credited. At a mean arrival of about 250 ps at SS that takes 5% twice, about 25 ps. A port
register may also lie up to 40 ps from the mean, and a register that lies early takes that from
the path as well.

.. list-table:: Port budgets at 800 ps, derated delay left inside the block
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - interface
     - budget
     - input, pin to register
     - output, register to pin
     - released path
   * - tile commands
     - 280 ps
     - 420 to 427 ps
     - 468 ps
     - the command fields fan out into the queue and the C0 comparisons
   * - progress reports
     - 360 ps
     - 340 to 347 ps
     -
     - registers 38 to 84 um from the pins behind hold buffers
   * - current-view stream
     - 400 ps
     - 300 to 307 ps
     - 348 ps
     - ``cur_tvalid`` enables the store, the worst path of A0
   * - AXI read channels and address channel
     - 440 ps
     - 260 to 267 ps
     - 308 ps
     - the read data enters the fill path, the handshakes leave through the reset gate
   * - residual stream
     - 320 ps
     - 380 to 387 ps
     - 428 ps
     - ``res_tready`` returns the credits
   * - APB (``apb_clk``, 5 ns)
     - 2.0 ns
     - 2,915 to 2,922 ps
     - 2,963 ps
     - unchanged, and 973 ps from the address to the read data

Every input that fans out widely or decides a handshake is registered beside its pin before any
fan-out or decision: ``cur_tvalid``, ``cur_tdata`` and ``cur_tlast`` into a pin register ahead of
the store's write queue, which grows from two to three beats, so that ``cur_tready`` stays a
register output formed without the cycle's ``cur_tvalid``; the command into a pin register; and the
progress reports into pin registers, kept once for each group of eight line slots. Every
``core_clk`` output leaves a register through at most the reset gate of its handshake. A path from a pin to a register
beside it holds the port buffer and a few um of wire, about 40 to 60 ps, and a path from a register
to its pin the register's clock-to-output of 85 to 115 ps, the reset gate and the port buffer,
about 150 to 200 ps, which leaves at least 100 ps at the tightest budget (AXI, 308 ps out). In the trial at
placement the core reset synchronizer reached the gate of ``cur_tready`` at the end of the
synchronous reset's distribution tree, in 476 ps against 373 ps (run ``trial_1g25``). Each of the
five core handshake outputs therefore has a gate register of its own, placed with its port
register. The gates are cleared straight from ``core_rst_n``, because on a gate cleared by the
synchronized reset the assertion still ran through the synchronizer and the distribution tree,
and one layout took 1,166 ps to ``res_tvalid`` against 800 ps. A gate loads the synchronized reset,
which is still 0 when the input releases the clear, so the release cannot upset it, and it opens at
the edge after the synchronized release, the first edge at which the registers behind it can leave
0, so the ports behave as in C0.

The read cycle
~~~~~~~~~~~~~~

On the released A0 the luma read takes 680.5 ps from the macro's clock to the window register: the
SRAM clock-to-output of 239.8 ps (218 ps derated by 10%) and 440.7 ps of bank wire, six-level rotate
and edge select. In one cycle of 800 ps that would leave 25 to 32 ps, too little against a
typical-only SRAM view and the change of the tree, so the read data is registered at the band
before the rotate. At the placement of the trial, with an ideal clock, the same luma read passes by
19.6 ps (240 ps and 474 ps of rotate and select) and the chroma read by 87.4 ps (run
``trial_1g25``). The band register holds each bank's read word at its read pins, 512 bits of luma
and 256 of chroma, 768 flops, and loads only in the cycle after its bank is read, behind one clock
gate a bank.

.. list-table:: Read cycle of the grade (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - delay
     - room
     - left
   * - cycle 1: SRAM clock-to-output and up to about 60 um of buffered bank wire into the band
       register
     - 240 ps and 60 to 80 ps
     - 705 to 712 ps
     - about 385 to 410 ps
   * - cycle 2: band register clock-to-output, rotate and edge select into the window register
     - 85 to 115 ps and 360 to 380 ps
     - 705 to 712 ps
     - about 210 to 265 ps

The edge select travels with each request in registers of the crossbar instead of coming from
the sequencer in the cycle of the rotate, and the rotate amount is registered once for every 32
multiplexer bits of each step. The chroma read has the same two cycles with its 32-to-1 rotate. The cache hit, from the granted row request to the aligned window
row, becomes 4 cycles, the most that the requirements allow.

Interpolator
~~~~~~~~~~~~

Each filter registers its carry-save tree after level 4 of 6, and levels 5 and 6 with the
carry-propagate add (and in the lanes the rounding and clipping) form the next stage. On the
released A0 those second stages take about 765 ps (769.3 ps from a column filter into the vertical
registers of a lane pair, and 763.5 ps from a lane filter into the predicted samples), which at
800 ps leaves them 46 and 30 ps short. At the placement of the trial the same stage from a column
filter into a lane pair's registers is 70.5 ps short, and 123 of the 147 failing endpoints of the
interpolator lay in that stage (run ``trial_1g25``). The column filters therefore register their
sum after the carry-propagate add, which gives the mirror select and the fan-out to the lane pairs
a cycle of their own, and the lane filters move their cut from level 4 to level 5, with the
enables that drive more than 32 partial-product bits registered in copies. ``INTERP_LATENCY`` goes
from 5 to 6, which the strip schedule absorbs. Each pair of lanes keeps its own copy of the nine
vertical results.

Command register and configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command is registered beside its pins and enters the queue one cycle after the edge that
accepts it. COMMAND_ERROR is compared in that register and set one edge later, which
the Interface's table of STATUS reads still holds. The queue and the pin register together hold at
most four tiles. The queue's read selects and the jobs' vector selects are kept one-hot. The two-cycle wait of the configuration handshake
(section Configuration crossing) needs ``cmd_ready`` to fall no later than one cycle after
``cfg_hold`` rises and ``core_idle`` no later than one cycle after the edge that accepts a command.
A command in the pin register is not yet in the queue, so ``core_idle`` and BUSY count the pin
register's valid bit. ``core_idle`` then falls one cycle after the accepting edge, as in A0, and
``cmd_ready`` stays a register that follows ``cfg_hold`` one cycle late. An assertion in the
sequencer holds that no command is in the pin register or in the queue when the configuration
request rises.

The minimum core reset of 16 cycles still covers the handshake at 800 ps. A core reset asserted at
time A drops the request at the first core edge T0, no later than A + 0.8 ns. APB answers an old
request by T0 + 10 ns, and the acknowledge synchronizer shows it by
T0 + 10 + 3 x 0.8 = T0 + 12.4 ns. The synchronized reset releases at T0 + 17 cycles, T0 + 13.6 ns,
1.2 ns after that.

Scan ports and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

Crossings between the clocks and the reset ports are bounded to one ``core_clk`` period, 800 ps.
On the released A0 every path under the bound inside the block has more than 89 ps to spare at
888 ps, so none needs a change at 800 ps, and the reset assertion reaches its handshake outputs in
at most 472.8 ps (run record "Reset assertion to the handshake outputs").

A scan output in ``func`` has the bound less the output delay, 800 - 440 = 360 ps, from the clock
pin of the last flop of the chain to the pin, with no uncertainty. On the released A0 the path from
``u_regs.u_apb.transfer[43]`` to ``scan_out[0]`` takes 373.7 ps: 101.3 ps of clock-to-output,
166.3 ps in five hold buffers, and 106.1 ps of scan output buffer, slew buffer and wire to the pin.
The hold buffers serve the shift mode, in which the ``apb_clk`` flop launches about 110 ps (at FF)
ahead of the mean ``core_clk`` arrival that the output is held against. The last flop of each chain
is placed beside its ``scan_out`` pin and the first beside its ``scan_in`` pin, and chain 0 ends on
an ``apb_clk`` flop at ``scan_out[0]``. Without the wire the path holds the clock-to-output, the
hold delay of the shift mode (about 35 to 45 ps at FF, 90 to 110 ps at SS) and the port buffer,
about 240 to 260 ps.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A clock gate stands one or two buffer levels above its flops, so its clock arrives earlier than
theirs, and its enable must settle before the gate's own edge. On the released A0 the worst enable
path leaves a flop 56.3 ps after the gate's clock (after the common path is credited), and the gate
(``ICGx2``) takes 50.7 ps of setup. At 800 ps that leaves 800 - 27 - 50.7 - 56.3 = 666.0 ps for the
flop's clock-to-output and the enable logic, which took 684.8 ps there, so the slowest enables must
become at least 19 ps shorter.

Clock tree
~~~~~~~~~~

The clock keeps A0's trunk and budget (port buffer and trunk 90 ps, tree 220 ps, 40 ps of margin)
with no designed offset. The tree is built to about 45 ps at the clock pins instead of 50 ps. The tree
builder already aimed at 45 ps from the 50 ps limit, and extraction and the repairs after the tree
added up to 8 ps, so the grade asks it for 38 ps. Sign-off read 29.5 ps at the clock pins at TT in
the clean run of release 1.3.

.. list-table:: core_clk insertion delay and skew of the grade
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - A0 of release 1.2
     - grade, release 1.3
   * - insertion delay at SS (``make clock_check``, latest register)
     - 350 ps
     - 304.6 ps
     - 303.6 ps (planned 325 to 335 ps)
   * - skew (``make clock_check``, worst corner)
     - 80 ps
     - 41.7 ps
     - 40.9 ps
   * - port registers from the mean arrival (sign-off)
     - 40 ps
     - 10.3 ps
     - 12.4 ps

An early clock at the macros is not used. Skew counts every ``core_clk`` sink, the macros included,
and an offset of 60 ps on the tree's spread of about 40 ps would reach about 100 ps.

Residual credits
~~~~~~~~~~~~~~~~

The residual output FIFO keeps its 16 entries and the sequencer its 16 credits. The strip
pipeline sustains one row a cycle while the loop from the credit that a row request takes to the
cycle in which the returned credit can be taken again is at most 16 cycles. A loop of 17 would give
16 rows in 17 cycles and 816 cycles a tile-candidate. The grade's loop is 15 cycles against 13 in
C0, measured with ``res_tready`` high on every row of the testbench's workload; a copy of the RTL
with the credit return delayed by one more cycle still gave 768 cycles, and by two gave 816.

.. list-table:: Credit loop of the grade (``res_tready`` high)
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - step
   * - 0
     - the row request takes a credit
   * - 1
     - bank addresses at the macros
   * - 2
     - read words into the band register
   * - 3
     - rotate and edge select into the window register
   * - 4
     - the window row (cache hit, 4 cycles)
   * - 5 to 10
     - interpolator (``INTERP_LATENCY`` 6)
   * - 10 to 12
     - residual, absolute sums and SAD
   * - 13
     - the beat leaves on ``res_tvalid``
   * - 14
     - ``credit_return``
   * - 15
     - the credit can be taken again

The read-pointer copies of the residual FIFO add no cycle to the loop.

Area and power
~~~~~~~~~~~~~~

The grade holds at most 75,000 cells in at most 11,100 um2, the cell area that the outline held in
A0 of release 1.0 (11,095.5 um2, routed with no violation). The A0 of release 1.2 holds 64,082
cells in 10,018.6 um2, which leaves 1,081 um2.

The grade's RTL adds 1,860 flops to C0's 11,268 (band register 768, the pin registers and the
store's third queue entry, and the copies of the rotate amount, the interpolator enables, the
lookup keys, the progress reports, the walk line and the FIFO read pointer), about 680 um2 as scan
flops. The first build came to 72,661 cells in 11,613 um2, 513 um2 over the 11,100 um2 held for
it, because setup repair after the clock tree sized every cell together, most of them on paths
that met. With setup repair limited to the cells of failing paths, the grade of release 1.3 holds
72,956 cells in 10,989.5 um2 (run record "First build of the 1.25 GHz grade", attempts 2 to 4).

.. list-table:: Cell area of the grade, release 1.3, by stage
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - cells
     - area
   * - synthesis
     - 53,311
     - 8,231.1 um2
   * - scan flops swapped in, placed
     - 53,311
     - 9,186.1 um2
   * - spare cells
     - 55,670
     - 9,447.7 um2
   * - repaired to 72 ps after legalization
     - 69,685
     - 10,606.4 um2
   * - clock tree and its repairs
     - 71,721
     - 10,864.1 um2
   * - routed and repaired
     - 72,241
     - 10,906.1 um2
   * - port buffers and the routing ECO, final
     - 72,956
     - 10,989.5 um2

Workload power at TT is held to 83.0 mW, 66.4 pJ a cycle at 1.25 GHz against 59.9 pJ for A0 of
release 1.2 (67.36 mW at 1.125 GHz). The grade of release 1.3 takes 77.50 mW, 45.61 mW of it in
the macros and 8.46 mW in the clock (78.90 mW in the first build). The macros take 41.32 mW at
1.125 GHz, 1.68 mW of it leakage, so about 45.7 mW at 1.25 GHz. The rest of A0 takes 26.04 mW,
about 28.9 mW at 1.25 GHz, which leaves about 8.4 mW for the grade's flops, their clock and the
stronger and SLVT cells. A flop's clock pin takes about 1.4 uW at 1.25 GHz (14.50 mW for about
11,300 flops at 1.125 GHz in the run record "Standard cells and power of release 1.0"), so 2,400
more flops take about 3.4 mW.

The macro power for IR scales with the clock: 1.6 x 1.25 / 1.125 = 1.78 mW for each 256x64 and
2.8 x 1.25 / 1.125 = 3.11 mW for each 256x128. The kit's Liberty gives each macro about 3.49 mW at
1.25 GHz (1.345 pJ on each of both edges and 129 uW of leakage), more than either figure, so the
sign-off power setting again adds nothing to the macros.

The square derivative
---------------------

The derivative takes the block into a second, lower-cost SoC, in a square slot of 189.0 x 189.0 um
north of that SoC's transform stage and with its frame fetch to the east. The slot is the SoC's and
is not sized for a utilization. The function is that of C0, so the block reads the ID 0x49565202
and has STATUS bit 6, COMMAND_ERROR. The clocks and modes are A0's (``core_clk`` at 888.89 ps,
``apb_clk`` at 5 ns asynchronous to it, both at 10 ns in ``shift``), and so are the ports and their
budgets (Integration notes, section Port timing). Only the outline, the pin sides and everything
placed inside differ from A0. The derivative is a new design on all layers, signed off as the level
``ivr_sq`` on the B0 limits from the start (10 ps of hold uncertainty, 80 ps data and 50 ps clock
transitions) with setup at SS with 27 ps of uncertainty and 5% OCV. No ECO follows it.

Its RTL is the released RTL with the C0 patch, and the locked testbench with the C0 patch judges
it unchanged at 768 cycles a tile-candidate. A module changes only where a path report of the
derivative calls for it, and then goes whole into ``rtl_sq/``, as the grade's modules went into
``rtl_1g25/``. The constraints ``constraints/ivr_sq_func.sdc`` and ``constraints/ivr_sq_shift.sdc``
hold A0's clocks and budgets with the B0 limits. The layout runs the released scripts with the
released settings, the grade's repair settings (``flow/settings_1g25/``) and the derivative's own
(``flow/settings_sq/``), so its repairs aim inside the B0 limits as the grade's do: data
transitions to about 72 ps, the tree to about 45 ps at the clock pins, hold to the 10 ps
uncertainty and the flow's margin with the scenes of the shift mode, hold delay on the branch that
needs it, setup repair after the tree on the cells of failing paths alone, and the grade's lower
fill of the pin channels. Pin sides and spans, macro places, channel settings and the floorplan
check's side map, outline and utilization target are settings of each level with A0's values as
the defaults, and A0, B0, C0 and the grade must rebuild from them to the same DEFs.

Figures marked as estimates are derived from A0 of release 1.2 (clean run of 2ba2f92) and the grade
of release 1.3 (clean run of 9fb720e). The others are measured by the derivative's sign-off.

The figures of the closed layout come from the derivative's sign-off (run record "Closure of the
square derivative") and stand beside the estimates below.

Outline
~~~~~~~

The die is 700 rows of 0.27 um high and 3,500 sites of 0.054 um wide. With A0's core margin of
1.08 um the core is 186.84 um a side, 692 rows of 3,460 sites.

.. list-table:: Outline of the derivative
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - A0
     - derivative
   * - die
     - 257.094 x 161.730 um, 41,580 um2
     - 189.0 x 189.0 um, 35,721 um2 (14% less)
   * - core
     - 254.934 x 159.570 um, 40,680 um2
     - 186.84 x 186.84 um, 34,909 um2
   * - aspect
     - 1.59:1
     - 1:1
   * - SRAM macros, LEF outlines
     - 12,640 um2, 31% of the core
     - 12,640 um2, 36% of the core
   * - core outside the macros
     - 28,040 um2
     - 22,269 um2

Pins
~~~~

The sides follow the second SoC: the NoC on the north, the frame fetch on the east, the transform
stage on the south, and the control bus and the test controller on the west. The clock and reset
pins keep A0's places within 10 um of the southwest corner. The 12 um next to each corner carry no
interface pin. Spans are in die coordinates, from the west end of the north and south sides and
from the south end of the east and west sides, and the pitch is the span over the pins.

.. list-table:: Pin map of the derivative
   :header-rows: 1
   :widths: 12 34 8 22 8 16

   * - side
     - interfaces
     - layer
     - span
     - pins
     - pitch
   * - north
     - ``m_axi_*`` (59 address-channel and 137 read-channel pins), then ``prog_*`` at the east end
     - M5
     - 39.0 to 177.0 um, ``prog_*`` from about 160.3 um
     - 223
     - 138.0 / 223, about 0.62 um
   * - east
     - ``cur_*`` in the south part, ``cmd_*`` in the north part
     - M4
     - 12.0 to 177.0 um, ``cmd_*`` from about 94.8 um
     - 261
     - 165.0 / 261, about 0.63 um
   * - south
     - ``res_*`` in the east half
     - M5
     - 94.5 to 177.0 um
     - 150
     - 82.5 / 150, about 0.55 um
   * - west
     - ``apb_*``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - M4
     - 12.0 to 80.0 um
     - 98
     - 68.0 / 98, about 0.69 um
   * - southwest corner
     - ``core_clk`` and ``core_rst_n`` on the south side, ``apb_clk`` and ``apb_rst_n`` on the west
       side
     - M5, M4
     - 1.980 and 3.948 um from the corner
     - 4
     -

The AXI and progress pins take the east 150 um of the north side, so that they end over the
sequencer's corner. Held to the east half of the side, 223 pins would get 81 um, 0.36 um each,
against 0.63 um (progress) and 0.72 um (AXI) in A0, and their wires would meet with the 130
command wires in that corner. The progress pins stand at the east end, above the compare-and-grant,
so the reports are registered beside their pins. The AXI pins stand over the luma block and the
chroma pair and reach the sequencer's address and read registers over the macros on M5 to M7, as
in A0. The westmost of them lies about 104 um from the sequencer's corner, against about 140 um in
A0.

The east side splits at about 94.8 um, which gives both interfaces the same pitch. The current-view
pins in the south part face the current-view store, and the command pins in the north part face
the command queue in the sequencer's corner. The residual pins take the east half of the south
side, toward the transform stage. They stand under the current-view banks, and their wires reach
the residual unit west of the banks along the rows that the banks' lift keeps free and over the
banks on M5 to M7. All 98 APB and scan pins stand below the luma block, whose halo starts about
86 um up the west side, so that the scan chains can end on free rows beside their pins.

Every pitch is wider than the 0.35 um of A0's residual pins. As in A0, the pin placer places the
pins of each interface within its span, and the order of the pins follows from it.

Macro places
~~~~~~~~~~~~

The places follow the data flow. The sequencer meets three interfaces, AXI and progress from the
north and commands from the east, so it takes the northeast corner, where they meet. The banks are
filled from the sequencer's read-channel registers and read southward into the rotates and the
interpolator, so they stand west of the sequencer along the north side: the luma block flush with
the west and north core edges, the chroma pair east of it, and the interpolator lanes in the centre
below them. The current-view store takes its beats from the east pins and feeds the residual and
cost unit, whose pins leave south. Its three banks therefore stand in the southeast, with the
store's logic between them and the east pins. The APB registers, the crossings and the scan ends
stay in the southwest with the clock pins and the west pins.

::

      north: AXI pins (39 to 160 um), progress pins (160 to 177 um)
     +--------------------------------------------------------------+
     | L0 FN  L1 N   L2 FN  L3 N | C0 FN  C1 N  | sequencer, tags,  |
     |    luma rotate, window    |              | AXI, fill,        |  east:
     | L4 S   L5 FS  L6 S   L7 FS|              | progress,         |  commands
     |                           | chroma rotate| command queue     |
     |    interpolator lanes    +---------------------------+------|
     |                          | V0 FS   V1 S   V2 FS      | store|  east:
     | registers,  residual,    |                           | logic|  current
     | crossings   SAD, cost    |                           |      |  view
     +--------------------------------------------------------------+
      west, below 80 um: APB and scan pins
      southwest: clocks and resets      south: residual pins (east half)

The banks keep A0's spacing and orientations. Each has a halo of 2 um. Facing banks (L0 and L1,
L2 and L3, L4 and L5, L6 and L7, C0 and C1, V1 and V2) turn their pins toward a channel of 10 um,
and banks back to back (L1 and L2, L5 and L6, V0 and V1) stand 4 um apart. The lower luma row is
mirrored top to bottom, so that the read-data pins of both rows face the rotate band of 16 um
between them. The table gives the starting places of the floorplan, in core coordinates of each
bank's southwest corner before the bank is lowered by up to seven rows onto the M4 tracks (section
Floorplan). Of six floorplan trials judged at global route (run record "Floorplan trials of the
square derivative"), these places routed with no edge over capacity once the bank select was
copied for each lane of the cost unit. Banks 12 um further east and 4 um lower, a lower placement
density and a gap between the east interfaces each did worse, so the places stand.

.. list-table:: Places of the macros (um, from the core's southwest corner)
   :header-rows: 1
   :widths: 30 34 16 20

   * - banks
     - x
     - y
     - orientation
   * - luma L0 to L3, upper row
     - 0, 26.72, 47.44, 74.16 (east edge 90.88)
     - 144.84 to 186.84
     - FN, N, FN, N
   * - luma L4 to L7, lower row
     - as the upper row
     - 86.84 to 128.84
     - S, FS, S, FS
   * - chroma C0 and C1
     - 96.88, 123.60 (east edge 140.32)
     - 102.84 to 186.84
     - FN, N
   * - current view V0 to V2
     - 100.68, 121.40, 148.12 (east edge 164.84)
     - 8.0 to 92.0
     - FS, S, FS

The luma block is about 91 x 100 um and the chroma pair about 43 x 84 um, 6 um east of it. East of
the chroma pair's halo, from about 142.3 um, the sequencer's corner is about 44.5 um wide. The
current-view block is about 64 um wide and leaves 22 um of store logic between its east edge and
the east pins. It stands under the chroma pair for about 40 um of its width, 10.84 um below it
(6.84 um between the halos). The chroma rotate and window stand below the chroma channel in those
rows and west of the current-view block toward the interpolator, which makes that strip the
narrowest place of the floorplan. The lift of 8 um keeps rows under the current-view banks, as in
A0, for the wires of the residual pins. V1 and V2 face each other across their channel, while V0
turns its pins west, toward the residual unit that reads it, so the store's write bus reaches V0
around the banks or over V1 on M5 to M7.

Each pin channel carries a partial blockage with a limit of 25%, and placement fills the channels
to 10%, the grade's setting, because the repairs inside the B0 limits put more buffers at the macro
pins than A0's.

Placement density and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With A0's synthesis of the C0 RTL (about 7,550 um2 of cells), 12,640 um2 of macros and about
170 um2 of taps (A0's 6,627 routed taps scaled to the core), the derivative starts at about 58% at
the floorplan, before the scan swap, which adds about 820 um2. The repairs inside the B0 limits are
expected to bring the cells to about 10,200 um2 (section Area and power of the derivative), about
66% of the core. Because the slot is fixed, utilization is a figure of the netlist: the floorplan
check reports it at the floorplan, before the scan swap, and holds no band. The check holds the
outline, the aspect, the pin sides and spans, the chain ends and the channel density.

.. list-table:: Placement density, derivative against A0
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - A0 of release 1.2
     - derivative (estimate)
   * - utilization at the floorplan
     - 50.2% (``make cell_check``)
     - about 58%
   * - utilization after the repairs
     - about 56%
     - about 66%
   * - cells and taps over the core outside the macros, at the floorplan
     - 28%
     - 35%
   * - cells and taps over the core outside the macros, after the repairs
     - 36%
     - 47%
   * - routed wire
     - 427,232 um (sign-off)
     - about 396,000 um

Wire length is taken to scale with the side of the core, so the derivative needs about 7% less
wire than A0 on 14% fewer tracks. Demand against capacity rises by about 8% over the whole core,
and by about 17% on M2 to M4 outside the macros, which block M1 to M4 (estimates). The derivative
starts about where the first A0 outline did (241 x 151 um, 59.4% at the floorplan and 66% placed,
run record "Outline at 52% utilization"). That outline routed with 9 edges over capacity on M4 and
M6 above the luma banks, where the north pins' wires cross them (run record "Routing capacity in
placement"), and its least feasible placement density was 0.60, the released setting. The
derivative has less room outside the macros than that outline (22,269 against about 22,900 um2),
so its placement density is a setting that the floorplan trials decide.

Congestion, not the clock period, is the main risk of the derivative, in three places:

* The AXI wires cross the luma banks and the chroma pair to the sequencer on M5 to M7.
* The bank read buses, 8 x 64 bits into the rotate band and 2 x 128 bits into the chroma rotate,
  and the fill write bus from the sequencer cross the band and the channels on M2 to M5.
* The 223 north pins and the 130 command pins funnel into the sequencer's corner.

Each floorplan trial is therefore judged first at global route, with the congestion map, the
overflow by layer and placed timing.

.. figure:: congestion_sq.png

   Routing demand of the kept floorplan at global route after placement (``make
   congestion_map_sq``): in each 2.28 um bin, the highest share of the adjusted tracks that a
   signal layer uses, from blue to red at the full share, with the macros grey. No edge is over
   capacity. The warmest places are the east edge where the command and current-view pins meet,
   the sequencer's corner, the strip below the chroma pair and the west end of the luma rotate
   band. The remedies, in that order, are the pin order, the macro
places and channels, the placement density and, with a path report, the RTL. Synthesis maps with
the 80 ps transition limit and realistic loads in view, so that placement has few slews to repair.
The grade's 14,112 slew buffers, 19% of its cells, are the figure to beat. Synthesis raises any
transition limit under about 102 ps to that figure, so the derivative's synthesis keeps its flops
at x2 and up for the scan load that it never sees, and placement repaired 11,379 slews against the
grade's 13,974 at the same stage. Most of the rest follow full adders, whose only size cannot drive
another adder within 80 ps (run record "Closure of the square derivative").

Clock tree and resets
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the southwest corner, as in A0, and its trunk on M6 and M7 runs to the
centroid of the registers. That centroid is expected nearer the corner than in A0, because the
interpolator lanes, the residual unit and the registers in the southwest hold most of the flops,
and the luma block in the northwest holds only those of the rotate band. The trunk is then about
150 to 170 um of wire, against 190 um to A0's trunk end at (122.0, 68.3) um, and the farthest
sinks lie about 320 um of wire from the pin, A0's 355 um scaled by the half perimeter of the die,
378 against 419 um (estimates). The tree keeps A0's budget with no designed offset, and it is
built to about 45 ps at the clock pins, as in the grade. Skew counts every ``core_clk`` sink, the
SRAM clock pins included. ``apb_clk`` keeps its own small tree in the southwest.

.. list-table:: core_clk tree of the derivative
   :header-rows: 1
   :widths: 40 24 18 18

   * - figure
     - budget or limit
     - A0 of release 1.2
     - derivative
   * - insertion delay at SS (``make clock_check``, latest register)
     - 350 ps: port buffer and trunk 90 ps, tree 220 ps, margin 40 ps
     - 304.6 ps
     - 296.4 ps
   * - skew over every ``core_clk`` sink, worst corner
     - 80 ps
     - 41.7 ps
     - 48.3 ps
   * - port registers from the mean arrival
     - 44 ps, 5% of the period
     - 10.3 ps
     - 10.0 ps
   * - clock transition
     - 50 ps
     - 37.9 ps (limit 60 ps)
     - 28.5 ps

The reset synchronizers are placed where their reset trees reach the handshake outputs soonest,
not at the corner. The five core handshake outputs leave on the north (``m_axi_arvalid`` and
``m_axi_rready``), the east (``cmd_ready`` and ``cur_tready``) and the south (``res_tvalid``), all
in the east half of the die, so the core synchronizer stands in the east half among their gates.
The APB synchronizer stands near the west pins and ``apb_pready``. Each reset must reach its
handshake outputs within 888 ps at SS (``make reset_paths_sq``). A0 takes at most 472.8 ps.

Scan keeps eight chains. Each chain takes the flops nearest its pins as its first and last flop,
so that its ends stand beside ``scan_in`` and ``scan_out`` below the luma block, and chain 0 ends on
an ``apb_clk`` flop at ``scan_out[0]``, behind the lockup latch, as in A0.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps A0's layers, widths and pitches (section Power grid and IR drop) over the smaller
die, and the supply pins lie on the M8 and M9 mesh. The macro power for IR stays at 1.6 mW for each
256x64 and 2.8 mW for each 256x128, since the clock is A0's. The Liberty's figure of about 3.2 mW
a macro exceeds both, so the sign-off power setting adds nothing to the macros.

The same macros and about the same cells stand on 14% less area, so the power density rises. Scaled
by power density at the power goal of 70.0 mW, A0's 0.433% (67.36 mW on 41,580 um2) gives about
0.52%, and the grade's 0.539% (77.50 mW on the same die) about 0.57% (estimates), against 2% per
rail. The derivative's sign-off measures 0.336%, fed over the top straps with no bump map and
resting on the typical-only SRAM view, so it is an estimate as A0's is. It is below A0's although
the power density is higher. Sign-off feeds each rail over its pin shapes on M9, which are nearer
every cell on the smaller die; that cause was not examined further.

Area and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Goals and limits of the derivative
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - goal or limit
     - A0 of release 1.2
     - grade, release 1.3
     - derivative, estimate and sign-off
   * - standard cells
     - at most 70,000
     - 64,082
     - 72,956
     - about 66,000; 66,988
   * - standard-cell area
     - at most 10,600 um2
     - 10,018.6 um2
     - 10,989.5 um2
     - about 10,200 um2; 10,145.1 um2
   * - SLVT share of cells
     - under 28%
     - 8.1%
     - 5.6%
     - 6.4%
   * - hold buffers, share of cell area
     - under 10%
     - 2.91%
     - 1.18%
     - 1.65%
   * - workload power at TT
     - at most 70.0 mW
     - 67.36 mW
     - 77.50 mW at 1.25 GHz
     - about 68 mW; 68.58 mW, of it 41.30 mW in the macros

The estimate starts from A0 of release 1.2. Aimed at 72 ps, the grade's slew repair left 14,112
buffers where the released settings left 12,167 (run record "First build of the 1.25 GHz grade"),
about 1,950 cells and 204 um2 more, and the B0 ECO added 458 cells and 33.7 um2 for the B0 hold and
transitions. The shorter wires take part of that back. At 10,600 um2 the cells fill about 67% of the
core.

The power goal is A0's 67.36 mW with about 2.6 mW of room for the repairs inside the B0 limits,
less what the shorter wires save. The macros take 41.32 mW of A0's power at the same clock, and the
cells outside them 26.04 mW, about 2.6 uW for each um2 of cells, so 240 um2 more takes about
0.6 mW.

Spare cells are placed as in A0 of release 1.2, after the stitch, with the same reach of 20 um and
the same mix, and their count follows from the die. A grid for a reach of 19.5 um over the core
takes 10 by 10 points 18.7 um apart, since 9 by 10 would leave 19.7 um. After the points on macros
move or drop, about 90 clusters remain, about 1,300 cells and 130 um2 (estimate), within 1.5% of
the cell area. The layout has 84 clusters, 1,220 cells and 122.2 um2, 1.26% of the cell area, with
no site farther than 19.57 um from a cluster (``make floorplan_check_sq``).

The derivative is signed off under ``signoff/ivr_sq.toml`` in the same clean ``make signoff`` as
the other four levels, and by ``signoff run --release``. Its own checks are the scan, reset, clock,
cell, floorplan and reset-path checks (``make scan_check_sq`` and the others), the read-back of its
hand-off views (``make handoff_sq``, ``make handoff_check_sq``) and the equivalence of its final
netlist with the C0 RTL.
