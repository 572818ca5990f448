The hold of m_axi_rready under an offered beat
==============================================

The Interface (section AXI4 read master) says that, outside reset, ``m_axi_rready`` is 0 only while
all four fill-buffer entries are full. It also says that ``m_axi_rready`` is never 0 for more than
78 consecutive cycles while ``m_axi_rvalid`` is 1. The longest such run comes where a whole window
lies above or below the picture and repeats one picture row. ``make rready_hold`` measures that
run at the ports, beside the locked testbench, at every level.

The test
--------

``checks/rready_hold_tb.sv`` configures a 1280 x 192 picture and reports every CTU row of
picture 0 on every layer. Reads are answered one cycle after their AR, with ``m_axi_arready`` at 1,
no gaps in the R channel, and ``m_axi_rvalid`` held until a beat is taken. It counts the cycles in
a row in which ``m_axi_rvalid`` is 1 and ``m_axi_rready`` is not 1. Every residual beat is checked
against the testbench package's reference model.

.. list-table::
   :header-rows: 1

   * - scenario
     - cases
   * - a, edge rows
     - windows that the test checks lie wholly above the picture (tile row 0, dvy -512 to -269)
       or wholly below it (last tile row, dvy 268 to 511). The cases are 128 cold tiles of four
       candidates at every integer dvx from 0 to 63 on both sides, with the current view
       buffered first. Then two tiles offered together, 40 pairs with the second command 25 to
       3,074 cycles after the first, tiles of one to three candidates, and candidates 8 and 16
       pixels apart.
   * - b, ordinary mix
     - 6 tiles of the Specification's workload (integer offsets 0, 21, 37 and 58, one integer
       dvy), then 4 random tiles
       (dvx within 128 pixels, dvy over the whole field)

The last line gives the longest hold against the bound (``+bound=``, 78 by default). The test
also fails when scenario a sees no hold at all.

Results
-------

``make SIM_THREADS=4 rready_hold_all rready_hold_fails`` on the tree of 7ed950a with the test
of 7546761 added (51 s):

.. code-block:: text

   rready_hold: scenario a, edge rows: longest hold 67 cycles of 2173 holds, in edge rows, one tile above the picture, integer dvx 32, tile 65 (3,0) before its first residual beat, from cycle 240668
   rready_hold: scenario b, ordinary mix: longest hold 60 cycles of 445 holds, in ordinary mix, random tiles, tile 229 (10,0) before its first residual beat, from cycle 833651
   rready_hold: PASS, longest hold 67 cycles (bound 78)
   rready_hold: PASS (build/rready_hold/a0.log)
   rready_hold_c0: PASS (build/rready_hold/c0.log)
   rready_hold: scenario a, edge rows: longest hold 68 cycles of 2192 holds, in edge rows, one tile above the picture, integer dvx 43, tile 87 (8,0) before its first residual beat, from cycle 325271
   rready_hold: PASS, longest hold 68 cycles (bound 78)
   rready_hold_1g25: PASS (build/rready_hold/1g25.log)
   rready_hold_sq: PASS (build/rready_hold/sq.log)
   rready_hold_fails: PASS, the test fails on the copy because m_axi_rready was held past 78 cycles

C0 and the derivative gave A0's figures (67 and 60 cycles). Scenario b's 60 cycles came from a
random tile that also lay wholly above the picture (tile (10, 0), dvy -291, -453 and -400). The
workload tiles reached 30.

The longest holds come when a tile's first strip starts as soon as its lines are valid while
later lines still fill. The four entries must first fill with beats for the held bank pair, and
only one or two of a luma row's four beats go to it. That takes about 8 to 12 of the 78 cycles,
which would explain the 10 cycles under the bound. This reading is from the documents and the
fill buffer's RTL; the buffer was not probed.

The failing copy
----------------

``make rready_hold_fails`` changes one line of a copy of A0's ``ivr_seq_strip.sv``, so that an
engine that has read its margin rows keeps its banks while it waits for its turn:

.. code-block:: text

   <       bank_read[g] = request && row_bank_enable[g];
   >       bank_read[g] = (state == STRIP_RUN) && row_bank_enable[g];

On the copy the test reports 33 holds of 80 to 90 cycles, the first of 87 cycles, and fails.
At integer dvx 49 the copy then deadlocks, because the waiting luma engine holds the banks that a
chroma line's fill needs. The target requires a non-zero exit, a FAIL line over the bound, and an
over-bound hold as the first error.

What the test leaves out
------------------------

- It sees the ports only. It does not check that ``m_axi_rready`` is 0 only while all four entries
  are full, so a design that dropped it early for a short time would pass.
- It is a sweep, not a proof: one seed, one picture size, read latency 1, no AR backpressure and
  no R gaps. No run came within 10 cycles of 78, so the worst phase may not have been reached.
- The place it names for a hold is that of the residuals leaving, about ten cycles behind the
  bank reads.
- It fails on a missing worst case only when scenario a sees no hold at all, not when its holds
  stay far below the bound.
- Every level runs with A0's testbench package, as the other directed tests do.

The test runs in CI (step ``rready_hold``) and in ``make signoff``.
