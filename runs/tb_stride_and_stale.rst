Line reads at large strides, and stale lines under an invalid report
=====================================================================

Two faults of the sequencer were seen at the ports of every level (A0 and B0, C0, the grade and
the derivative). Each now has a directed test beside the locked testbench, run in the simulator on
every level's RTL, with a target that puts the fault back into a copy and passes only when the test
fails on it for its reason.

Row offsets of large strides
----------------------------

The row offset of a line is formed three multiplier bits a cycle in the line fetch. Each partial
product (a three-bit digit of the line row times the 16-bit stride) was 18 bits wide, but 7 x 0xFFFF
needs 19, so bit 18 was lost whenever the digit times the stride reached 2^18. Every stride above
37,448 bytes could read some lines at a wrong address, with no error. Both partial products are now
19 bits wide (commit 5685d61).

``make stride_reads`` commits five configurations on an idle core and checks every read on the AXI
address channel against the Interface's formula (address, length and order within the line), that
every needed read is seen, and every residual against the reference model.

.. list-table:: stride_reads, seed 1
   :header-rows: 1
   :widths: 40 30 30

   * - configuration
     - RTL before 5685d61, every level
     - after
   * - 64 x 128, luma stride 0xC000
     - 24 of 144 reads wrong, line (0, 7) read at 0x10_000A_0000 instead of 0x10_002A_0000
     - every read right
   * - 192 x 368, strides 0xFFC0 and 0xFFE0
     - 1,136 reads wrong, line (1, 42) 2^24 below its place, Cb row 20 2^20 below
     - every read right
   * - strides 0x8000, Cr plane across 2^40
     - every read right
     - every read right
   * - luma plane across 2^40 (stride 0xC000)
     - 208 reads wrong
     - every read right
   * - 400 x 368, luma stride 0xED40, chroma 0xF660
     - 876 reads wrong
     - every read right

The residuals of every tile that read a wrong line differed from the reference. ``make
stride_reads_fails`` narrows both partial products back to 18 bits in a copy and passes because the
test then reports reads at wrong addresses.

Stale lines while a report is invalid
-------------------------------------

A released valid line is dropped when its picture tag is two behind its layer's registered report,
so that the tile of the picture four later, which has the same two-bit tag, never finds it. The
comparison was qualified by the registered ``prog_valid``. A layer whose report stayed invalid while
its base moved on by three pictures therefore left the old lines in the cache, and the tile of
picture P+4 was computed from picture P. Lines of a layer whose registered ``prog_valid`` is 0 are
now dropped as soon as no job needs them, in ``rtl/`` and in the grade's sequencer (commit
5685d61). The Interface now says that the row and tag are ignored while the report is invalid and
that a report may stay invalid for any number of pictures.

``make stale_report`` runs the case of the fault (picture 0 complete, a two-candidate tile, the
report invalid at tags 1, 2 and 3, picture 4 written into the same buffer, the same tile again),
the same sequence with the report valid for one cycle at each tag, and a report that falls for 200
cycles while two tiles run, whose lines must all be read exactly once.

.. list-table:: stale_report, seed 1
   :header-rows: 1
   :widths: 40 30 30

   * - phase
     - RTL before 5685d61, every level
     - after
   * - report invalid through P+1 to P+3
     - 0 of 9 lines read again, 1,536 beats of P+4 differ from the reference
     - 9 of 9 read again, residuals right
   * - report valid one cycle at each tag
     - 9 of 9 read again
     - 9 of 9 read again
   * - report falls while two tiles run
     - 27 of 27 lines read once
     - 27 of 27 lines read once

``make stale_report_fails`` puts the ``prog_valid`` qualification back into a copy of A0's
sequencer and passes because the test then reports the stale lines. ``make
stale_report_fails_1g25`` makes the same break in a copy of the grade's own sequencer
(``rtl_1g25/ivr_seq_lines.sv``), at the grade's 0.8 ns. Run on the tree of 22b9a2f, which adds the
target, it gave:

.. code-block:: text

   stale_report: FAIL, 2 errors: report invalid: stale lines of picture P found by the tile of P+4, 9 of 9 lines not read again, residuals of P+4 differ from the reference
   stale_report_fails_1g25: PASS, the test fails on the copy because the tile of picture P+4 found stale lines

What the tests leave out: ``stride_reads`` does not check ``m_axi_arsize`` or ``m_axi_arburst``,
and its order check would not notice rows 0 and 1 of a line swapped. ``stale_report`` uses layer 0
and one tile position only. Dropping every idle line of a layer whose report falls costs a re-read
of lines that a later tile could have found, which only changes speed.

Both tests run in CI and in ``make signoff`` at every level.
