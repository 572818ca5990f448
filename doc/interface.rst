Interface of the inter-view reference and residual unit
=======================================================

``ivr`` takes tile commands and the current view of each tile from the frame fetch on its
south side, reads the reconstructed base view over an AXI4 read master on its north side as
the progress reports of the base encoder allow, and sends residuals with their 8x8 SADs to
the transform stage on its east side. Software programs the picture size and the base-view
addresses over APB on the west side. Everything on the north, south and east sides runs on
``core_clk``, and APB runs on its own ``apb_clk``, asynchronous to it.

All ``core_clk`` ports are sampled and driven at the rising edge of ``core_clk``. A transfer
on a valid and ready pair takes place at a rising edge at which both are 1. The source keeps
valid and its data stable from the cycle in which it raises valid until the transfer, as
AXI4 and AXI4-Stream require, and ready may change in any cycle. The block keeps this rule on
its own outputs and relies on it at its inputs. While a domain is in reset its handshake
outputs are 0. Data outputs carry meaning only while their valid is 1.

This description holds for the steppings A0, B0 and C0. B0 differs from A0 only in its layout.
C0 adds the status bit COMMAND_ERROR and a new ID value (sections Registers and Command error),
and is otherwise the same as B0. The 1.25 GHz grade has the function of C0 on a shorter
``core_clk``, and the figures that differ are given in section The 1.25 GHz grade. The square
derivative has the function and clocks of C0 in another outline, with the interfaces on other
sides (section The square derivative).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 888.89 ps
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``prog_valid``
     - in
     - 3
     - core
     - report of layer k is valid, bit k (level)
   * - ``prog_row``
     - in
     - 18
     - core
     - completed CTU rows of layer k in [6k+5:6k]
   * - ``prog_picture``
     - in
     - 6
     - core
     - picture tag of layer k in [2k+1:2k]
   * - ``m_axi_arvalid``
     - out
     - 1
     - core
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - core
     - read address ready
   * - ``m_axi_arid``
     - out
     - 4
     - core
     - read ID, the index of a read tracker entry
   * - ``m_axi_araddr``
     - out
     - 40
     - core
     - byte address
   * - ``m_axi_arlen``
     - out
     - 8
     - core
     - 3 for a luma row, 1 for a chroma row
   * - ``m_axi_arsize``
     - out
     - 3
     - core
     - always 4 (16 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - core
     - always 1 (INCR)
   * - ``m_axi_rvalid``
     - in
     - 1
     - core
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - core
     - read data ready
   * - ``m_axi_rid``
     - in
     - 4
     - core
     - read data ID
   * - ``m_axi_rdata``
     - in
     - 128
     - core
     - read data
   * - ``m_axi_rresp``
     - in
     - 2
     - core
     - read response
   * - ``m_axi_rlast``
     - in
     - 1
     - core
     - last beat of a read (not used)
   * - ``cmd_valid``
     - in
     - 1
     - core
     - tile command valid
   * - ``cmd_ready``
     - out
     - 1
     - core
     - tile command ready
   * - ``cmd_data``
     - in
     - 128
     - core
     - tile command
   * - ``cur_tvalid``
     - in
     - 1
     - core
     - current-view beat valid
   * - ``cur_tready``
     - out
     - 1
     - core
     - current-view beat ready
   * - ``cur_tdata``
     - in
     - 128
     - core
     - 16 current-view samples
   * - ``cur_tlast``
     - in
     - 1
     - core
     - last beat of a tile
   * - ``res_tvalid``
     - out
     - 1
     - core
     - residual beat valid
   * - ``res_tready``
     - in
     - 1
     - core
     - residual beat ready
   * - ``res_tdata``
     - out
     - 128
     - core
     - eight residuals
   * - ``res_tuser``
     - out
     - 19
     - core
     - block end, candidate, plane and SAD
   * - ``res_tlast``
     - out
     - 1
     - core
     - last beat of a tile
   * - ``apb_psel``
     - in
     - 1
     - apb
     - select
   * - ``apb_penable``
     - in
     - 1
     - apb
     - enable (access phase)
   * - ``apb_pwrite``
     - in
     - 1
     - apb
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - ready
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - error
   * - ``scan_en``
     - in
     - 1
     - both
     - scan enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs, meaningful only in shift mode

The module header lists the ports in the order of this table.

Picture geometry
----------------

The base and current views are 8-bit 4:2:0 pictures. The luma picture is W x H samples, as
programmed in PIC_SIZE, with W and H multiples of 8, 64 <= W <= 4096 and 64 <= H <= 4032.
The chroma planes are W/2 x H/2. The block does not check these ranges, and its output for
other values is not specified.

Tile (tx, ty) covers luma samples x = 64tx to 64tx+63 and y = 64ty to 64ty+63, and chroma
samples x = 32tx to 32tx+31 and y = 32ty to 32ty+31. A tile that reaches past the picture is
processed whole, and its current-view samples beyond the picture are whatever the stream
carries. So is a tile that lies wholly outside the picture, which C0 also flags as a command
error. CTUs are 64x64, so luma row y lies in CTU row y >> 6, and a picture has at most 63
CTU rows.

Prediction
----------

For candidate (dvx, dvy), in quarter luma samples, luma output sample (x, y) of the tile
(0 to 63 each) is computed as follows, with ``>>>`` an arithmetic shift.

::

   xi = 64tx + x + (dvx >>> 2)      fx = dvx & 3
   yi = 64ty + y + (dvy >>> 2)      fy = dvy & 3
   ref(a, b) = base luma at (clamp(a, 0, W-1), clamp(b, 0, H-1))
   V(a)  = sum over k = 0..7 of fL[fy][k] * ref(a, yi + k - 3)
   S     = sum over k = 0..7 of fL[fx][k] * V(xi + k - 3)
   pred  = clip(0, 255, (S + 2048) >>> 12)

Chroma output sample (x, y) of a 32x32 tile plane, Cb and Cr alike, uses the same disparity
in eighth chroma samples.

::

   xi = 32tx + x + (dvx >>> 3)      fx = dvx & 7
   yi = 32ty + y + (dvy >>> 3)      fy = dvy & 7
   ref(a, b) = base chroma at (clamp(a, 0, W/2-1), clamp(b, 0, H/2-1))
   V(a)  = sum over k = 0..3 of fC[fy][k] * ref(a, yi + k - 1)
   S     = sum over k = 0..3 of fC[fx][k] * V(xi + k - 1)
   pred  = clip(0, 255, (S + 2048) >>> 12)

.. list-table:: Luma filter fL, taps at offsets -3 to +4
   :header-rows: 1

   * - fraction
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 0
     - 0
     - 0
     - 64
     - 0
     - 0
     - 0
     - 0
   * - 1
     - -1
     - 4
     - -10
     - 58
     - 17
     - -5
     - 1
     - 0
   * - 2
     - -1
     - 4
     - -11
     - 40
     - 40
     - -11
     - 4
     - -1
   * - 3
     - 0
     - 1
     - -5
     - 17
     - 58
     - -10
     - 4
     - -1

.. list-table:: Chroma filter fC, taps at offsets -1 to +2
   :header-rows: 1

   * - fraction
     - k = 0
     - 1
     - 2
     - 3
   * - 0
     - 0
     - 64
     - 0
     - 0
   * - 1
     - -2
     - 58
     - 10
     - -2
   * - 2
     - -4
     - 54
     - 16
     - -2
   * - 3
     - -6
     - 46
     - 28
     - -4
   * - 4
     - -4
     - 36
     - 36
     - -4
   * - 5
     - -4
     - 28
     - 46
     - -6
   * - 6
     - -2
     - 16
     - 54
     - -4
   * - 7
     - -2
     - 10
     - 58
     - -2

The vertical pass has no rounding, so this equals H.265 uni-prediction with the default
weighted prediction for 8-bit video at every fraction, including 0. The residual of a sample
is the current-view sample minus the prediction, a 16-bit two's-complement value from -255
to 255. The SAD of an 8x8 block is the sum of the absolute residuals of its 64 samples, 0 to
16,320.

Tile commands
-------------

A command describes one tile and its candidates. It is accepted when ``cmd_valid`` and
``cmd_ready`` are both 1.

.. list-table:: Tile command, cmd_data
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [13:0]
     - candidate 0 dvx, signed, quarter luma samples
   * - [23:14]
     - candidate 0 dvy, signed, quarter luma samples
   * - [47:24]
     - candidate 1, dvx in [37:24] and dvy in [47:38]
   * - [71:48]
     - candidate 2, in the same layout
   * - [95:72]
     - candidate 3, in the same layout
   * - [101:96]
     - tile_x (tx)
   * - [107:102]
     - tile_y (ty)
   * - [109:108]
     - layer whose progress gates the tile, 0 to 2 (3 is taken as 2, and C0 flags it)
   * - [111:110]
     - picture tag of the base picture that the tile reads
   * - [113:112]
     - number of candidates N, minus one
   * - [127:114]
     - reserved, ignored

Candidates N to 3 of a command are ignored. ``cmd_ready`` is 0 while the core is in reset,
while it holds no configuration, from the moment it acts on a commit until it has taken the
new configuration, and while its command queue is full. Tiles are processed and their
residuals sent in the order of the commands.

Progress reports
----------------

Each of the three layers reports, as levels held by its source, a valid bit, the number of CTU
rows of the base picture that are completely reconstructed (``prog_row``) and the picture's
two-bit tag (``prog_picture``). The layer field of a command selects only whose reports gate
the tile's reads. Every layer reads the same base planes, at the committed addresses. A CTU row
counts as complete when all its final pixels, after in-loop filtering, can be read over AXI.
Within a picture the count never decreases. When the base picture changes, the tag increases by
one modulo 4 and the count starts again from the rows of the new picture.

The report of every layer is registered in every cycle. A line that a tile of layer k needs
is granted when the registered ``prog_valid[k]`` is 1 and one of these holds:

* the report's tag equals the line's picture tag and the report's count is greater than the
  line's CTU row,
* the report's tag equals the line's picture tag plus one, modulo 4.

The line's picture tag is that of its command, and its CTU row is that of its rows after
they are clamped to the picture. The second case releases the last rows of a picture whose
fetches are still waiting when the next picture's first report arrives. A report whose tag is
two ahead of or one behind the line's grants nothing. Once granted, a line stays granted
whatever the reports do afterwards. While ``prog_valid[k]`` is 0 the row and tag of layer k
are ignored and no line of layer k is granted, and after a core reset no line is granted until a
report with ``prog_valid[k]`` at 1 has been registered. A report may stay invalid for any number
of pictures.

The command source and the base encoder must keep two rules for each layer.

* The layer's commands come in picture order, and a command of picture P is offered only
  while the layer's base reports picture P-1, P or P+1.
* The base starts picture P+1 only after every tile of picture P-1 of the layer has finished
  in the block, that is, after its last residual beat has left.

Without the first rule a line three pictures ahead would be granted by a report that it takes
for one picture ahead. Without the second the lines of a tile two pictures behind its base
would never be granted.

A report present at the ports in cycle n grants every line that it releases at the end of
cycle n+1, so no read of a line starts before cycle n+2 of the first report that grants it.
With no read in flight and ``m_axi_arready`` at 1, the first read of a line that the report
releases is presented in cycle n+9, within 10 cycles of the report. The reports need no reset
of their own with the block.

AXI4 read master
----------------

The block fills a cache line with 16 reads, in this order: luma rows 0 to 7, then Cb rows 0
to 3, then Cr rows 0 to 3. Every read is a single INCR burst of 16-byte beats.

.. list-table:: Reads of line (cx, ry)
   :header-rows: 1
   :widths: 20 15 65

   * - read
     - ``m_axi_arlen``
     - ``m_axi_araddr`` (modulo 2^40)
   * - luma row r, 0 to 7
     - 3 (64 bytes)
     - LUMA_BASE + (8ry + r) * luma stride + 64cx
   * - Cb row r, 0 to 3
     - 1 (32 bytes)
     - CB_BASE + (4ry + r) * chroma stride + 32cx
   * - Cr row r, 0 to 3
     - 1 (32 bytes)
     - CR_BASE + (4ry + r) * chroma stride + 32cx

The line's coordinates come from clamped sample positions, so cx runs from 0 to
ceil(W/64)-1 and ry from 0 to H/8-1. A line in the last column is read whole even where it
reaches past the picture, and its bytes beyond the picture are never used. The block takes
the low six bits of the luma base and stride and the low five bits of the chroma bases and
stride as zero, so every burst is aligned to its own length and never crosses a 4 KB
boundary.

Each read takes the ID of a free entry of a 16-entry read tracker. An ID is not used again
until every beat of its read has been accepted, so at most 16 reads are outstanding and no
two outstanding reads share an ID. The 16 reads of one line are issued in the order above.
The order between reads of different lines is not specified.

Beats of different IDs may arrive in any order and may interleave. The block counts the
beats of each read itself and does not use ``m_axi_rlast``. The interconnect must return
exactly ``m_axi_arlen`` + 1 beats for each read, and only for IDs that are outstanding. A
beat with ``m_axi_rresp`` other than OKAY is written to the cache as it came, the sticky
AXI_ERROR status bit is set at the ``core_clk`` edge that takes the beat (not when the beat is
written into the cache), and the line still becomes valid, so the tile completes and
software sees the error.

A fill beat waits in a four-entry fill buffer whenever a strip read uses its bank, because
strip reads have priority. The held beats are written in any order as their banks become
free. Outside reset, ``m_axi_rready`` is 0 only while all four entries are full, and it is
never 0 for more than 78 consecutive cycles while ``m_axi_rvalid`` is 1. That is the longest
run of strip reads that can hold one luma bank, the 7 margin rows of a strip, its 64 output
rows and the 7 margin rows of the next luma strip, and it arises only where the whole window
lies above or below the picture and repeats one picture row. Elsewhere a strip reads each
luma bank pair in at most two consecutive rows, because the bank of a pixel group turns with
the row (Specification, section Base tile cache). The chroma banks are read for at most 38
cycles in a row. A line becomes valid when its last beat has been written into the cache.

Current-view stream
-------------------

The current view of each tile arrives in the order of the commands, as 384 beats of 16
samples.

.. list-table:: Current-view beats of one tile
   :header-rows: 1
   :widths: 20 30 50

   * - beats
     - plane and rows
     - content of beat
   * - 1 to 256
     - luma rows 0 to 63
     - four beats a row, beat k of the row holding columns 16k to 16k+15
   * - 257 to 320
     - Cb rows 0 to 31
     - two beats a row, beat k of the row holding columns 16k to 16k+15
   * - 321 to 384
     - Cr rows 0 to 31
     - as Cb

Byte i of ``cur_tdata`` (bits [8i+7:8i]) holds column 16k+i of the beat's row. ``cur_tlast``
must be 1 on beat 384 of every tile and 0 on every other beat. The block counts the beats
itself. When ``cur_tlast`` is 1 on another beat, or 0 on beat 384, the block sets the sticky
STREAM_ERROR status bit at the ``core_clk`` edge that takes that beat, and goes on by its own
count.

The block buffers the current views of two tiles, in turn. A tile's strips start only after
its whole current view is buffered, and its buffer is released when its last residual beat
leaves on the residual stream. ``cur_tready`` is 0 in reset, while the buffer that the next
beat goes to still holds a tile that is not released, and while the two-entry write queue is
full behind residual reads of the same bank, and 1 otherwise, whether or not ``cur_tvalid``
is 1. The stream does not depend on the configuration and may run ahead of the commands by up
to two tiles.

Residual stream
---------------

The block sends one beat for each output row of a strip. A tile of N candidates gives
96 x 8 x N beats.

.. list-table:: Residual beat
   :header-rows: 1
   :widths: 25 75

   * - bits
     - content
   * - ``res_tdata[16i+15:16i]``
     - residual of column i of the strip (i = 0 leftmost), 16-bit two's complement
   * - ``res_tuser[0]``
     - 1 on the last row of an 8x8 block (rows 7, 15, 23 and so on)
   * - ``res_tuser[2:1]``
     - candidate index c
   * - ``res_tuser[4:3]``
     - plane, 0 for luma, 1 for Cb, 2 for Cr
   * - ``res_tuser[18:5]``
     - SAD of the block when ``res_tuser[0]`` is 1, otherwise 0
   * - ``res_tlast``
     - 1 on the last beat of the tile

The stream has no TKEEP or TSTRB, and every byte of a beat is valid. The sustained rate is one
beat a cycle while ``res_tready`` is 1. Holding ``res_tready`` at 0 stops the block without
loss.

Output order
------------

Within a tile the beats follow this order, for a tile of N candidates.

::

   for s in 0 .. 7                        strip position
     for c in 0 .. N-1                    candidate
       luma strip (s, c)      columns 8s .. 8s+7, rows 0 .. 63, one beat a row
       chroma strip (s, c)    plane Cb if s < 4, else Cr
                              columns 8(s mod 4) .. 8(s mod 4)+7, rows 0 .. 31, one beat a row

``res_tlast`` is 1 on row 31 of chroma strip (7, N-1). The block of a beat is given by its
strip and by its row divided by 8.

Registers
---------

The registers sit on a 32-bit APB slave in ``apb_clk``, without PSTRB or PPROT. Addresses are
byte addresses of whole words. ``apb_pready`` is 1 in every access phase, so an access takes
no wait states, except while the APB reset is in effect, when it is 0 and the access waits. An
unmapped address, including one that is not word aligned, and a write to a read-only
register give ``apb_pslverr`` = 1. Such a write is ignored, and such a read returns 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 10 15 45

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ID
     - RO
     - 0x49565201 (A0, B0), 0x49565202 (C0)
     - identification, [7:0] functional revision
   * - 0x004
     - COMMIT
     - WO
     - reads 0
     - any write commits the programmed configuration
   * - 0x008
     - STATUS
     - RO
     - see below
     - status bits, as in the next table
   * - 0x010
     - PIC_SIZE
     - RW
     - 0
     - [12:0] width W, [28:16] height H, in luma samples
   * - 0x014
     - LUMA_BASE_LO
     - RW
     - 0
     - [31:0] luma base address, bits 31 to 0
   * - 0x018
     - LUMA_BASE_HI
     - RW
     - 0
     - [7:0] luma base address, bits 39 to 32
   * - 0x01C
     - CB_BASE_LO
     - RW
     - 0
     - [31:0] Cb base address, bits 31 to 0
   * - 0x020
     - CB_BASE_HI
     - RW
     - 0
     - [7:0] Cb base address, bits 39 to 32
   * - 0x024
     - CR_BASE_LO
     - RW
     - 0
     - [31:0] Cr base address, bits 31 to 0
   * - 0x028
     - CR_BASE_HI
     - RW
     - 0
     - [7:0] Cr base address, bits 39 to 32
   * - 0x02C
     - STRIDE
     - RW
     - 0
     - [15:0] luma stride, [31:16] chroma stride, in bytes

The upper three bytes of ID hold ``IVR`` in ASCII and the low byte the functional revision,
0x01 in A0 and B0, which have the same function, and 0x02 in C0. Reading COMMIT returns 0
without an error. RW registers read back as written, and their unused bits read 0 and ignore
writes. The luma base and stride must be multiples of 64 and the chroma bases and stride
multiples of 32. The low bits that this leaves are stored and read back, but the core takes
them as zero, and it does the same with the low three bits of W and H. The strides must be at
least 64 * ceil(W/64) for luma and 32 * ceil(W/64) for chroma, and the plane buffers must be
readable over H rows (H/2 for chroma) of their stride, because lines are read whole.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 22 15 55

   * - bit
     - name
     - source
     - meaning
   * - 0
     - CORE_IN_RESET
     - core
     - ``core_rst_n`` is asserted
   * - 1
     - COMMIT_PENDING
     - APB
     - a COMMIT has been written and the core has not yet been answered with it
   * - 2
     - CONFIG_VALID
     - core
     - the core holds a configuration
   * - 3
     - BUSY
     - core
     - the core has accepted tiles that are not finished
   * - 4
     - AXI_ERROR
     - core
     - a read response other than OKAY has arrived (sticky)
   * - 5
     - STREAM_ERROR
     - core
     - a tile of the current-view stream had ``cur_tlast`` out of place (sticky)
   * - 6
     - COMMAND_ERROR
     - core
     - C0 only, 0 in A0 and B0: a command with layer 3 or a tile outside the picture has
       been accepted (sticky)

Bits 31 to 7 read 0 in C0, and bits 31 to 6 in A0 and B0. Each bit from the core passes its own
two-flop synchronizer, so a read is a snapshot that may be up to three ``apb_clk`` cycles old,
and bits from the core may change in different cycles. The sticky bits clear only when the core
takes a new configuration, and after a core reset. After an APB reset alone they read the
core's values again within three ``apb_clk`` cycles.

Configuration commit and copy
-----------------------------

Register writes change only the programmed registers. A write to COMMIT copies the programmed
registers into the committed set, in ``apb_clk``, and sets COMMIT_PENDING. The core then goes
through these steps.

1. When it sees COMMIT_PENDING, the core stops accepting commands. It finishes every tile
   already accepted, so that its last residual beat has left, and waits until no read is
   outstanding.
2. It requests the committed set. The APB side answers once a COMMIT has been written since
   the APB reset. In the ``apb_clk`` cycle of the answer it copies the committed set into a
   transfer register, which holds it until the request ends, and clears COMMIT_PENDING.
3. The core takes the transfer register as its configuration, invalidates every cache line,
   clears AXI_ERROR, STREAM_ERROR and, in C0, COMMAND_ERROR, sets CONFIG_VALID and accepts
   commands again.

After a core reset the core holds no configuration. It requests the committed set as soon as
its reset ends, without a new COMMIT, and accepts no command until it has one. Because the
status bits from the core are a snapshot, a read directly after COMMIT_PENDING clears may
still show the error bits of the old configuration for up to three ``apb_clk`` cycles.

Command error
-------------

C0 records commands that ask for something the block does not do. COMMAND_ERROR (STATUS bit 6)
is set at the ``core_clk`` edge that accepts a command, with ``cmd_valid`` and ``cmd_ready``
both 1, when one or more of these holds:

* the layer field, ``cmd_data[109:108]``, is 3,
* 64tx >= W,
* 64ty >= H,

with W and H as the core took them from the committed set, that is with their low three bits
zero. In a 1000x1000 picture tile 15 is the last inside and tile 16 the first outside, in either
direction. The command itself is processed as in A0 and B0, with layer 3 taken as 2 and the
tile's samples clamped to the picture. The bit is sticky, and only two things clear it: the core
taking a new configuration (step 3 above) and a core reset, which clears it at the first
``core_clk`` edge at which the synchronized core reset is asserted. AXI_ERROR and STREAM_ERROR
clear at the same two events.

The flag is a ``core_clk`` register. It reaches STATUS through a two-flop synchronizer in
``apb_clk`` of its own, which has no reset, and the read multiplexer drives ``apb_prdata`` from
the second stage without a register. The crossing constraint holds the path from the flag to
the first stage to 888 ps, so the first stage takes the new value at the first rising edge of
``apb_clk`` that comes at least 888 ps after the accepting edge. That is the first or the second
``apb_clk`` edge after it, because the period is 5 ns. An edge closer than 888 ps may take
either value. The second stage follows one cycle later, and a read sees the second stage as it
was before the edge that ends its access phase. Counting the rising edges of ``apb_clk`` from
the accepting edge, a STATUS read returns the following.

.. list-table:: COMMAND_ERROR in a STATUS read after the command is accepted
   :header-rows: 1
   :widths: 40 60

   * - access phase ends at ``apb_clk`` edge
     - bit 6
   * - 1 or 2
     - the value before the command
   * - 3
     - either value
   * - 4 and later
     - 1

In time, every read whose access phase ends 15.9 ns (3 x 5 ns + 888 ps) or more after the
accepting edge returns 1. The same table and bound hold for a clear, counted from the
``core_clk`` edge that clears the flag.

An APB reset alone does nothing to COMMAND_ERROR. The flag is in the core domain, and its
synchronizer has no reset and samples at every ``apb_clk`` edge, in reset or not. STATUS reads
after an APB reset therefore follow the table above as if there had been no APB reset.

A0 and B0 have neither the flag nor its synchronizer, and their bit 6 reads 0.

Resets
------

``core_rst_n`` and ``apb_rst_n`` may be asserted at any time, alone or together, and
released in any order. Each asserts its domain's reset at once and releases it through a
two-flop synchronizer, two rising edges of the domain's clock after the input rises. The
domain's handshake outputs are 0 from the assertion until that release, so no port accepts a
transfer while the logic behind it is in reset.

The assertion reaches the handshake outputs through the clear pins of the synchronizer's flops,
without waiting for a clock edge. Each output is 0 within the time below after its reset input
falls. Both edges are taken at the block's pins, at the slow corner with 5% OCV and the output
loads of the functional constraints. The time includes no wire outside the block and no setup time
of the partner, so the output delays of the ports do not apply to it. A partner's clock edge within
that time of the assertion may still see the output at 1.

.. list-table:: Reset assertion to the handshake outputs
   :header-rows: 1
   :widths: 20 55 25

   * - reset
     - outputs
     - 0 at most after the assertion
   * - ``core_rst_n``
     - ``cmd_ready``, ``cur_tready``, ``res_tvalid``, ``m_axi_arvalid``, ``m_axi_rready``
     - 888 ps
   * - ``apb_rst_n``
     - ``apb_pready``
     - 888 ps

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 30 70

   * - reset
     - minimum length
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, with ``core_clk`` running
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles, with ``apb_clk`` running

A core reset alone clears all core state. Every cache line becomes invalid, the command queue,
the current-view buffers and the residual pipeline are emptied, the configuration becomes
invalid and the sticky errors clear. The SoC resets the partners of the command, current-view,
residual and AXI interfaces together with the block, so outstanding reads and partly sent tiles
and beats are abandoned on both sides. No beat of a read issued before the reset may arrive
after it, also not for an ID that the block issues again. The progress reports are levels and
need no partner reset. APB keeps working during a core reset, and STATUS reads CORE_IN_RESET =
1. After the release the core requests the committed set, if there is one, and then accepts
commands. Current-view beats are accepted from the release on, and the first of them starts a
new tile.

An APB reset alone clears the programmed registers, the committed set and COMMIT_PENDING. The
core keeps running on its own configuration. A core request that meets the APB reset is
answered only after the next COMMIT.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - fill write and strip read on one cache bank
     - The strip read goes first. The fill beat waits in the four-entry fill buffer, and
       ``m_axi_rready`` falls while all four entries are full, for at most 78 consecutive
       cycles.
   * - current-view write and residual read on one buffer bank
     - The read goes first. The write waits in a two-entry queue, and ``cur_tready`` falls
       while the queue is full. Only the bank that holds parts of both buffers can see this.
   * - two fetches of the same line
     - A line that is in the cache, in any state, is found by its tag and shared by every job
       that needs it, so it is read only once. It is read again only after it has been
       evicted, which happens outside the sustained disparity spread, or dropped as stale.
       A valid line that no tile still needs is dropped when its picture tag is two behind
       its layer's report or two behind a newer command of its layer, and while its layer's
       ``prog_valid`` is 0, so that a tile of the picture four later, with the same tag,
       never finds it. Tiles of different layers or
       pictures that read the same addresses have separate lines, which are read
       independently and in any order.
   * - progress report of the next picture before the last fetches of a picture
     - The report's tag is one ahead of the waiting lines, which are therefore granted at
       once (Progress reports above).
   * - COMMIT during a copy
     - The transfer register holds the set committed before the answer, and the core takes
       that set. A COMMIT written after the answer, or in the same ``apb_clk`` cycle, leaves
       COMMIT_PENDING at 1, and the core runs a second copy once the first is complete.
       Commands accepted between the two copies use the first set.
   * - APB register write during a copy
     - The write changes only the programmed registers. It affects neither the committed set
       nor the copy, and takes effect at the next COMMIT.
   * - commands during a commit
     - Commands accepted before the core acts on COMMIT_PENDING are finished with the old
       configuration. From then until the core has taken the new set, ``cmd_ready`` is 0 and
       commands wait at the port. A command offered in the few cycles in which the core
       learns of the COMMIT may fall on either side, so the order of a COMMIT and a command
       that the SoC offers at the same time is free.
   * - core reset during a copy
     - The copy is abandoned. After the release the core raises a new request only once it
       sees the answer of the old one withdrawn, and it then takes the committed set.
   * - APB reset during a copy
     - If the answer reached the core before the reset, the core takes the whole set that
       was committed, because the transfer register has no reset. Otherwise its request waits
       for the next COMMIT, with ``cmd_ready`` at 0. If the core had not yet raised its
       request, it drops the commit and goes on with its own configuration.
   * - COMMAND_ERROR set and clear (C0)
     - They never fall in one cycle. The core takes a new configuration only after every
       accepted tile has finished, and accepts no command between acting on a commit and
       taking the new set, nor in reset. Were they to meet, the clear would win.
   * - misplaced ``cur_tlast`` in the cycle in which the core takes a configuration
     - STREAM_ERROR stays set, because its set wins over the clear of the take.
   * - APB access during a core reset
     - Served as usual. Writes reach the programmed registers, and STATUS reads
       CORE_IN_RESET = 1 with the other core bits at 0.

The 1.25 GHz grade
------------------

The grade serves the SoC's faster bin. Its ports, pins, registers and behaviour are those of C0,
and every rule above holds for it except the figures in this section. It reads the ID 0x49565202,
as C0 does, because the low byte of the ID counts revisions of the function, and the SoC tells the
grade apart from C0 by its fuse bin.

``core_clk`` runs at 1.25 GHz (800 ps) in the functional mode. ``apb_clk`` stays at 200 MHz
(5 ns), asynchronous to it, and both clocks run at 100 MHz in the shift mode, as before.

.. list-table:: Port budgets of the grade, counted from the mean clock arrival at the registers
   :header-rows: 1
   :widths: 26 50 24

   * - interface
     - ports
     - budget, in and out
   * - tile commands
     - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - 280 ps
   * - progress reports
     - ``prog_*``
     - 360 ps (in)
   * - current-view stream
     - ``cur_tvalid``, ``cur_tdata``, ``cur_tlast``, ``cur_tready``
     - 400 ps
   * - AXI4 read master
     - ``m_axi_*``
     - 440 ps
   * - residual stream
     - ``res_*``
     - 320 ps
   * - APB
     - ``apb_*``
     - 2.0 ns
   * - scan, functional mode
     - ``scan_en``, ``scan_in``, ``scan_out`` (against both clocks)
     - 440 ps
   * - scan, shift mode
     - every port
     - 3 ns

Each budget keeps its share of the period, because the partners run on the same clock. The
crossings between the clocks and the reset inputs are bounded to 800 ps.

.. list-table:: Figures that differ in the grade
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - A0, B0 and C0
     - grade
   * - ``core_clk`` period
     - 888.89 ps
     - 800 ps
   * - cache hit, from the granted row request to the aligned window row
     - 3 cycles
     - 4 cycles, the most that the requirements allow
   * - window row to predicted samples in the interpolator
     - 5 cycles
     - 6 cycles
   * - an accepted command enters the command queue
     - at the accepting edge
     - one cycle after the accepting edge
   * - command accepted to its first read on the AXI address channel
     - 14 cycles
     - 15 cycles
   * - beats of the current view that the store takes behind a blocked head
     - 2
     - 4 (pin register and a queue of three)
   * - COMMAND_ERROR is set
     - at the accepting edge
     - at the edge after it
   * - STREAM_ERROR is set
     - at the edge that takes the beat
     - at the edge after it
   * - a STATUS read that ends this long after the accepting edge shows a set COMMAND_ERROR
     - 15.9 ns
     - 16.6 ns
   * - a STATUS read that ends this long after the clearing edge shows COMMAND_ERROR cleared
     - 15.9 ns
     - 15.8 ns
   * - handshake outputs at 0 after a reset input falls
     - 888 ps
     - 800 ps
   * - ``core_rst_n`` reaches the core handshake outputs through the clear pins of
     - the synchronizer's flops
     - a gate register at each output

The progress report to grant stays within 2 cycles: a report at the ports in cycle n grants every
line that it releases at the end of cycle n+1, with the compare and grant in one cycle. With no read
in flight, the first read of such a line is presented in cycle n+9, within 10 cycles of
the report. The table of STATUS reads in section Command error holds for the grade unchanged,
counted in ``apb_clk`` edges from the accepting edge. In time, the set is seen one ``core_clk``
cycle later, 3 x 5 ns + 800 ps + 800 ps after the accepting edge, and the clear 3 x 5 ns + 800 ps
after the clearing edge. The minimum reset lengths stay at 16 ``core_clk`` cycles (12.8 ns) and 4
``apb_clk`` cycles, and ``m_axi_rready`` stays low for at most 78 cycles while a beat is offered.

``cmd_ready`` and ``cur_tready`` are registers that do not see the cycle's ``cmd_valid`` or
``cur_tvalid``. While the source keeps its valid high they fall and rise at the same edges as in
C0. After a cycle in which a ready is 1 and the valid is 0 they may fall for one cycle more than in
C0: ``cmd_ready`` when three tiles are held, and ``cur_tready`` when two beats wait in the queue or
when the next beat would end a tile while the other buffer is still in use. A source must not
read anything into those cycles beyond the rule that a transfer takes place where valid and ready
are both 1.

The square derivative
---------------------

The square derivative serves a second SoC in an outline of 189.0 x 189.0 um. Its ports, registers
and behaviour are those of C0, with the ID 0x49565202, and ``core_clk`` and ``apb_clk`` run at the
periods of A0 with the port budgets of A0 (Integration notes, section Port timing). Only the sides
of the interfaces differ, because that SoC has its frame fetch to the east and its transform stage
to the south.

Spans are in die coordinates, from the west end of the north and south sides and from the south
end of the east and west sides. The 12 um next to each corner carry no interface pin, and the pitch
is the span over the pins. The spans of A0 follow from its floorplan settings.

.. list-table:: Pins by interface, A0 and the derivative
   :header-rows: 1
   :widths: 20 8 26 30 16

   * - ports
     - pins
     - A0: side, layer, span
     - derivative: side, layer, span
     - derivative pitch
   * - ``m_axi_*`` (59 address-channel and 137 read-channel pins)
     - 196
     - north, M5, 29.1 to 169.4 um
     - north, M5, 39.0 to 160.3 um
     - 0.62 um
   * - ``prog_*``
     - 27
     - north, M5, 12.0 to 29.1 um
     - north, M5, 160.3 to 177.0 um
     - 0.62 um
   * - ``cur_*``
     - 131
     - south, M5, 96.5 to 245.1 um
     - east, M4, 12.0 to 94.8 um
     - 0.63 um
   * - ``cmd_*``
     - 130
     - south, M5, 12.0 to 96.5 um
     - east, M4, 94.8 to 177.0 um
     - 0.63 um
   * - ``res_*``
     - 150
     - east, M4, 97.1 to 149.7 um
     - south, M5, 94.5 to 177.0 um
     - 0.55 um
   * - ``apb_*``, ``scan_en``
     - 82
     - west, M4, 12.0 to 149.7 um
     - west, M4, 12.0 to 80.0 um, shared with the scan chain pins
     - 0.69 um
   * - ``scan_in``, ``scan_out``
     - 16
     - west, M4, the pins of chain i at (i + 0.4) / 8 and (i + 0.6) / 8 of the core height
       (9.1 to 152.7 um)
     - west, M4, within 12.0 to 80.0 um
     - 0.69 um
   * - ``core_clk``, ``core_rst_n``
     - 2
     - south, M5, 1.980 and 3.948 um
     - as A0
     -
   * - ``apb_clk``, ``apb_rst_n``
     - 2
     - west, M4, 1.980 and 3.948 um
     - as A0
     -

The port names and their order in the module header are those of section Ports. As in A0, the pin
placer places the pins of each interface within its span, so the order of the pins along a side
follows the cells that they meet, and the LEF of each level gives the place of every pin. Signals
stay on M1 to M7 in both.
