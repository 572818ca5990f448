Two-candidate throughput and the skewed cache banks
====================================================

Tiles of two candidates within the disparity spread took more than the 768 cycles a
tile-candidate that the Specification promises for two to four candidates, at every level. The
locked testbench's ``workload`` run never showed it: its four candidates sit at fixed offsets
shifted 29 pixels left, and its vertical offset gives regions nine line rows tall, which leave five
slots spare.

Cause
-----

A two-candidate tile holds 27 to 30 of the 32 slots until its leftmost line column is released
after the Cr strip at position 4, 960 of the tile's 1,536 cycles in. The next tile's new column
(eight to ten lines, up to 480 beats) must then arrive in the 576 cycles that remain, about 0.83
beats a cycle, or about 0.9 with a read latency of 40 cycles. Fills ran at 0.3 to 0.45 beats a cycle while the strips ran. A luma strip held
the same two or three luma banks, one or two of the four bank pairs, for its whole 64-row turn,
and every luma row read brings one beat for each pair, so the four-entry fill buffer filled with
beats for the held pairs after a few rows and ``m_axi_rready`` stayed low for the rest of the turn
(13,263 to 18,930 cycles of a probe run with a beat offered). The next tile's first strip, whose
candidate lay 46 or more pixels right of the tile, then waited 40 to 150 cycles for its lines.

Attempts
--------

These were measured with a probe copy of the workload (two, three and four candidates, reads
answered after 40 and after 1 cycle, regions of nine and ten line rows, offsets shifted and not),
which is not part of the repository.

.. list-table:: Cycles a tile-candidate, A0, both latencies, four to twelve seeds (probe)
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - two candidates
     - three
     - four
   * - before
     - 784 to 844
     - 768 to 782
     - 768 to 774
   * - a strip skips a read while the fill buffer is full
     - 813.9 to 824.7
     - 796.1 to 805.7
     - 791.0 to 796.5
   * - fill buffer of 8 entries
     - 768.0 to 788.2
     - 768.00
     - 768.00
   * - fill buffer of 16 entries
     - 768.0 to 775.1
     - 768.00
     - 768.00
   * - banks skewed by row (adopted)
     - 768.00
     - 768.00
     - 768.00

A skipped strip read costs an output beat, since the residual stream is busy in every cycle at
768, so the first attempt made every workload slower, the locked one included (788.25). Eight
fill entries added 625 flops and 334.6 um2 to A0's synthesized netlist, three times the grade's
area headroom, and still missed with two candidates.

Fix
---

The bank of each pixel group now turns with the row within the line: luma row r starts at bank
2(r mod 4) and chroma row r at chroma bank r mod 2 (commit 8ba277b). Consecutive rows of a strip
read different banks, so a held fill beat waits a cycle or two. Fill beat k of luma row r goes to
bank pair (k + r) mod 4, with the data halves unchanged. The strip engines turn their bank masks
for the row a cycle ahead, the sequencer adds 16 pixels for each step of skew to the rotate
amount when it forms the request, and the crossbar registers the skewed selects of its edge
samples, so nothing is added between the request flops and the bank address flops. The read
cycle gains only the select of the left edge sample among four banks (two for chroma), which
runs beside the six-level rotate. It costs 34 flops at A0 and 29 in the grade (+35.2 and +26.7 um2 in synthesis,
within the 25 um2 that synthesis moves between identical runs).

Results
-------

``make spread_two`` (checks/spread_two_tb.sv) runs the Specification's workload with two and
three candidates, reads answered after 40 and after 1 cycle, seeds 1 to 3 (seed 3 has regions ten
line rows tall), and checks every residual and that no line is read twice.

.. list-table:: make spread_two, cycles a tile-candidate
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - 2, latency 40
     - 2, latency 1
     - 3, latency 40
     - 3, latency 1
   * - A0 before, seed 1
     - 777.06
     - 781.64
     - 768.00
     - 768.28
   * - A0 before, seed 2
     - 785.39
     - 790.83
     - 768.00
     - 769.46
   * - A0 before, seed 3
     - 830.61
     - 864.72
     - 799.19
     - 821.41
   * - grade before, seed 1
     - 776.39
     - 793.14
     - 768.31
     - 771.87
   * - every level after, every seed
     - 768.00
     - 768.00
     - 768.00
     - 768.00

C0 and the derivative gave A0's figures before the fix. After it, the probe gave 768.00 in all 24
runs of its grid at A0 and in every run in the grade, and the cycles with ``m_axi_rready`` low
while a beat was offered fell to 889 to 2,257 a run. The locked testbench passes at every level
with ``FIGURE tile_cycles 768``.

Not checked: the 78-cycle bound on ``m_axi_rready`` is not measured by any test. A chroma window
that needs both chroma banks still holds them for its whole turn, which the runs above show
costs nothing at 768. Tiles of one candidate are not promised 768 and were not measured by a
committed run.
