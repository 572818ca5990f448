C0 transitions: the spare choice against B0's routing density
==============================================================

C0's sign-off run on the layout of the mended RTL (runs/signoff_mended_rtl.rst) failed electrical
alone: 5 pins over the 80 ps transition limit at SS, worst 94.0 ps. This record traces the cause,
the change to the choice of spares (98e33a1, 86f6f59), the trial builds that judged it, and the
sign-off run of the result.

Cause
-----

Read from the failing layout (the fresh build of 6a8249e): its SPEF, its DEF and the B0 DEF it was
made on.

- Three nets carried the five pins. Two of them, ``c0__064_`` (``spare_019_nand2x1_1/Y`` to
  ``spare_020_aoi22x1_0/A1``) and ``c0__052_`` (``spare_019_nor2x1_1/Y`` to ``A2`` of the same
  AOI22), carried four, at 91.8 to 94.0 ps. The third was 80.7 ps at ``spare_065_aoi22x1_0/A1``.
- Both nets run 20.2 and 21.1 um by half perimeter, from cluster 19 to cluster 20 along the same
  row, each driven by an x1 gate.
- Extracted, they came to 6.08 and 6.46 fF, that is 0.301 and 0.306 fF/um. The 70 patch nets of
  10 um or more span 0.084 to 0.306 fF/um with a median of 0.170.
- Their routes change layer every few um between M2 and M7. The router took them among B0's
  held nets through the densest band that any patch net crosses: 71 to 72 um of B0 wire per 2 um
  bin on M4 and M6, against 1 to 54 for the other patch nets.
- The spare choice (``scripts/c0_assign.py``) modelled every net at the platform's flat
  0.173 fF/um. That gave these two nets 72.9 and 72.1 ps, under its 75 ps target, so the choice had
  no reason to avoid them.
- The buffer step had served the nets by extent, so the edge branches ``edge37`` and ``edge38``
  had taken cluster 19's two buffers.
- The transition repair found no free driver near the nets: cluster 19 had only its tie cells
  left. Its estimate, drive resistance times a flat load, read the nets at 59 ps.

Across the 70 nets, the extracted capacitance per um correlates with B0's wire per bin in the net's
box on M4 to M7 at 0.69 (0.74 with M4 and M6 alone). The routed length, the layer changes and the
coupling all grow where B0's wire is dense.

Change
------

- ``scripts/c0_place_timing.py`` reads B0's routed wire on M4 to M7 into 2 um bins, as prefix
  sums (``RoutingDensity``). A net's capacitance per um is a base plus a share of the mean density
  in its box, widened by 1 um.
- ``scripts/c0_wire_fit.py`` fits the two terms by least squares from a routed C0 layout. On the
  layout above it gives:

  .. code-block:: text

     c0_wire_fit: 70 nets; capacitance per um = 0.1188 + 0.001114 * density (fF/um, um of wire per
     2 um bin on M4 M5 M6 M7); correlation 0.69; 0.084 to 0.306 fF/um

  These are the new defaults of ``--wire-c`` (0.119) and ``--wire-c-density`` (0.00111). Under
  this model the failing choice reads 90.3 and 87.6 ps on the two nets, with 10 gate nets over the
  target.
- ``scripts/c0_assign.py`` gives the spare buffers first to the nets that spare gates drive over
  the target by the model, the worst first. The rest follow by extent, as before. A gate's x1
  output has no other remedy, while an edge's branch hangs on a B0 driver that the repair can
  still relieve.

With the new model the annealing ends with 7 gate nets over 75 ps by the model, worst 97 ps on
``_064_`` (now 30.1 um, from cluster 10 to cluster 64). The buffer order then gives
``spare_010_bufx2_0`` to that net, and buffers to ``_004_``, ``_010_`` and ``_072_``. Edges
``edge40``, ``edge46`` and ``edge47``, and the gate net ``_056_``, go without one.

Trial builds
------------

Two trial builds ran from the same B0 (its DEF SHA-256 5bd2bf72) at 4 threads, each in a worktree
of its own with a copy of the build. Both take the annealing of the new model. The table gives the
flow's own extraction after the second repair round.

.. list-table::
   :header-rows: 1

   * - trial
     - repair rounds (nets over 75 ps, spare cells taken)
     - worst pin at the 75 ps mark
     - pins over 80 ps
   * - density model, buffers by extent
     - 15, 22; 4, 2
     - 79.8 ps (``spare_001_aoi22x1_0/A2``)
     - none
   * - density model and buffer order (committed)
     - 11, 18; 5, 6
     - 77.9 ps (``spare_001_aoi22x1_0/A2``)
     - none

Both trials gave 227 nets routed again and 24 repair cells. The flow's setup and hold figures
were those of the failing build (+13.3 ps and +27.9 ps at SS, +6.6 ps hold at FF): the worst
paths are B0's own. Both changes were kept.

Build and sign-off
------------------

``make eco_c0`` on the main build rebuilt B0 (DEF unchanged, SHA-256 5bd2bf72) and C0 with the
committed scripts at the ECO's 8 threads. Its C0 DEF equals the committed-order trial's byte for
byte (SHA-256 0c6c6245). A fresh clone of a1f6a66 with ``build/`` empty (``make eco_c0``) rebuilt
A0's DEF (4629d104, that of the clean run of 66e8ec8), B0's DEF and C0's DEF, netlist and SPEF
(0c6c6245, 1591599d, 4aea421a) byte for byte.

- The ECO connects 147 spares (``make handoff_c0``, ``spares_used.txt``): 78 gates, 3 registers,
  64 buffers and inverters, and 2 tie cells.
- It routes 227 nets again.
- Its three registers sit on ``spare_065_sdfhx1_0``, ``spare_069_sdfhx1_0`` and
  ``spare_020_dffhqnx1_0``. The frozen table's exceptions in ``signoff/ivr_c0.toml`` name these
  (86f6f59).

The first sign-off run on this build, at 86f6f59 with ``--record`` and 10 threads, failed only on
the pending row that nothing failed under any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 330 s
           fail pending/slew/*: nothing fails under the pending row ivr_c0:electrical:slew/*: remove the row

The row was removed (a1f6a66), and the whole run was made again on the same build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 390 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ivr_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst data transition at SS 77.6 ps (``_078742_/B2``, a cell of B0), clock transitions 36.6 ps,
setup +21.6 ps and hold +6.0 ps (those of B0's own paths), insertion 237.9 ps, skew 22.0 ps, port
registers 11.3 ps, IR drop 0.513%, 67.80 mW, 64,874 cells, 10,040.0 um2, 227 nets routed again.
Both runs wrote the same figures to ``runs/signoff.csv``: power 67.7966 mW and wire 432,600 um,
against 67.7965 mW and 432,554 um for the failing layout.

Own checks on the same build (the reset and scan checks beside the first sign-off run, the
hand-off read-back after the second):

.. code-block:: text

   reset_paths: PASS, 6 paths within 888 ps at SS with extracted parasitics, worst 495.6 ps (core_rst_n to res_tvalid)
   scan_check: PASS, 8 chains, 11279 flops, 2049 bits compared, 0 mismatches, 115 flops outside the chains (1 C0 sticky flops, 92 spare flops, 22 synchronizer stages)
   reset_check c0_rtl: PASS, handshakes low in 90 samples during reset, 8 control outputs known in 476 samples over 64 core_clk cycles after reset
   reset_check c0_netlist: PASS, handshakes low in 90 samples during reset, 8 control outputs known in 476 samples over 64 core_clk cycles after reset
   handoff_check c0_lef: PASS
   handoff_check c0_gds: PASS
   handoff_check c0_netlist: PASS
   handoff_check c0_liberty_SS: PASS
   handoff_check c0_liberty_TT: PASS
   handoff_check c0_liberty_FF: PASS
   mask_compare: PASS, base layers unchanged over 47 layers; changed: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   held_nets: PASS, 69149 nets held line for line, 227 rerouted

The model on the new layout
---------------------------

``scripts/c0_wire_fit.py`` on the signed-off layout (its DEF and SPEF against the same B0) reads
the model on nets that it did not come from:

.. code-block:: text

   c0_wire_fit: 67 nets; capacitance per um = 0.1266 + 0.000820 * density (fF/um, um of wire per
   2 um bin on M4 M5 M6 M7); correlation 0.56; 0.088 to 0.224 fF/um

Against these 67 nets the committed terms (0.119 + 0.00111 * density) read the capacitance per um
with a mean error of -0.004 fF/um and a spread of 0.025 (at most 0.059 under, on
``c0_slew1_net79381``). The platform's flat 0.173 gives a mean of -0.014 and a spread of 0.029
(at most 0.051 under). No patch net of the new layout exceeds 0.224 fF/um. The worst nets of the
old layout went through the densest band, and this layout has no net there. The model's gain on
this layout is therefore small.

Not run: ``signoff run --release``, and a clean ``make signoff`` of the whole project; C0's
inputs other than its ECO are those of the build of 6a8249e, whose other levels'
verdicts stand (runs/signoff_mended_rtl.rst).
