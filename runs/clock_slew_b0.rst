B0 and C0 clock-pin transitions against the clock-path limit
=============================================================

The B0 constraints set a transition limit of 80 ps on data and 50 ps on clock paths
(``set_max_transition -clock_path 50``). On the B0 and C0 layouts of commit 3455f4c one clock pin was
over the second at SS in both modes:

.. code-block:: text

   ivr_b0:electrical:slew/func/SS: 1 pins over; worst clkbuf_leaf_9__012452_/A 0.05006 ns (at most 0.05)
   ivr_b0:electrical:slew/shift/SS: the same pin
   ivr_c0:electrical:slew/func/SS and shift/SS: the same pin

Sign-off's electrical check on this machine passed both layouts, because it judges clock pins
against the data limit: on the B0 layout of 3455f4c (``signoff run signoff/ivr_b0.toml --only
electrical``) its worst pin at FF was ``clockgate$_197/CLK`` at 0.04578 ns "at most 0.08". Its
clocks check judges register clock pins at TT alone (36.6 ps).

Cause
-----

``clkbuf_leaf_9__012452_`` is a leaf buffer of a gated clock. It hangs, with four other buffers and a
clock gate, on the net ``clknet_leaf_0__012452_`` of ``clkbuf_leaf_0__012452_``, and stands 85 um
from that driver (188, 49 against 228, 94 um). The B0 ECO's clock rounds, which run before
routing on A0's wires, took the driver from ``BUFx12f`` to ``BUFx16f``; the ECO then routed its nets
anew.

The layout tool's extraction gives vias no resistance. OpenROAD's extraction, which sign-off runs,
takes the resistance of each cut layer from the technology, to which sign-off gives the kit's via
values (those of the platform's ``setRC.tcl``). The same B0 layout, timed by the layout tool at SS in
the functional mode:

==============================  ======================  ===========================
pin                             the tool's extraction   with the vias (sign-off's)
==============================  ======================  ===========================
``clkbuf_leaf_9__012452_/A``    48.02 ps                50.04 ps
``clockgate$_197/CLK``          49.72 ps                49.71 ps
``clkbuf_leaf_46_core_clk/A``   48.35 ps                47.86 ps
==============================  ======================  ===========================

Sign-off's own timer read 50.06 ps for the first. The ECO's rounds had measured the pin on A0's
wire, and the flow's report after routing, on its own extraction, counted no clock pin over.

Mend
----

- ``flow/extract_vias.tcl`` (run by OpenROAD) extracts a DEF of the layout with the via values of
  ``setRC.tcl`` set on the cut layers. Its SPEF of the B0 layout of 3455f4c equals sign-off's
  ``parasitics/SS.spef`` but for the header lines.
- ``flow/eco_b0.tcl``: after detailed routing, up to three clock rounds read the routed layout with
  the vias counted, take the driver of each clock pin within 2% of its limit one size up, legalize
  it with every other cell locked, and route its nets again. A driver already at its largest size is
  left. The stage reads the layout once more with the vias counted, writes
  ``build/ivr_b0/clock_slew_b0.rpt``, and leaves no database if a clock pin is over its limit.
- The repairs and the B0 views keep the layout tool's extraction. A first build that timed the
  whole stage on OpenROAD's parasitics changed B0's data repairs too (624 cells changed, 234 hold
  buffers added, against 586 and 125), and C0's metal-only ECO on that base left 16 pins over 80 ps
  at SS with the vias counted, worst ``spare_019_aoi22x1_0/B1`` at 99.22 ps. That build was not kept.

``make eco_b0`` at commit 799093e resized the same nine drivers before routing as before.
The first routed round took ``clkbuf_leaf_0__012452_`` from ``BUFx16f`` to ``BUFx24``; the larger
cell did not fit its place, so legalization put it six rows (1.62 um) north and 0.43 um east of
it, 1.7 um away, and the round routed its two nets again. The second round found only
``clkbuf_leaf_11_core_clk``, whose clock gate loads are within 2% of the limit, and that driver is
already ``BUFx24``. The netlist differs from the B0 of 3455f4c in that one cell;
``make eco_b0_equiv`` proves it against the RTL (1,545 points).
``make eco_b0_count``: 586 of 64,326 cells changed (0.91%), hold buffers 3.00% of cell area.
Sign-off counts 587, since it takes the resized driver as moved as well.

``make eco_c0`` on the new B0 made the same spare choice and the same repair rounds as the C0 of
3455f4c (7 gate nets over 75 ps by the model, 11 and then 5 nets repaired, 227 nets routed again).

Results
-------

Sign-off runs on the main build of 799093e, one at a time, with ``--record`` and 10 threads, and
``make clock_slew_b0`` and ``make clock_slew_c0`` on their parasitics (func and shift, SS, TT and
FF; the figures are those of SS, the worst, in both modes):

========================================  ===========================  ===========================
figure                                    B0                           C0
========================================  ===========================  ===========================
verdict                                   SIGNOFF PASS, 29 checks      SIGNOFF PASS, 29 checks
``clkbuf_leaf_9__012452_/A``, SS          48.56 ps                     48.56 ps
worst clock pin, SS                       49.71 ps,                    49.71 ps, the same pin
                                          ``clockgate$_197/CLK``
clock pins over 50 ps, any mode, corner   0 of 12,829                  0 of 12,832
worst data transition, SS                 74.3 ps                      77.6 ps
setup, SS / hold, worst corner            +21.6 ps / +6.0 ps           +21.6 ps / +6.0 ps
core_clk insertion, SS / skew             237.6 ps / 22.2 ps           237.9 ps / 22.2 ps
power, TT                                 67.79 mW                     67.80 mW
========================================  ===========================  ===========================

The four clock-gate pins ``clockgate$_196`` to ``$_199`` (49.38 to 49.71 ps) hang on
``clkbuf_leaf_11_core_clk``, which the ECO may not take further than ``BUFx24``; B0 keeps the
tree's topology and leaf assignments, so they stay within 0.3 to 0.6 ps of the limit.

Own checks on the same build: ``make eco_b0_count``, ``eco_b0_equiv``, ``handoff_b0_check`` (after
``make handoff handoff_b0``) and ``reset_paths_b0`` (490.6 ps against 888 ps) pass, and so do
``make reset_paths_c0`` (495.6 ps), ``scan_check_c0`` (2,049 bits, 0 mismatches),
``reset_check_c0`` and ``handoff_c0_check`` (base layers unchanged, 227 nets rerouted, every
other net held line for line). The C0 testbench was not run again: the RTL did not change.

A fresh clone of 3a90e71 (whose one change after 799093e is a comment in ``flow/eco_b0.tcl``),
with ``build/`` empty, rebuilt by ``make eco_c0`` A0's DEF (SHA-256 4629d104), B0's DEF and netlist
(0ee2e198, 030a1bd4) and C0's DEF, netlist and SPEF (f5344cde, dd3465d3, f3054e37) byte for byte.
``make eco_c0`` on the main build rebuilt B0 and C0 to the same five files at 1f39053, after a
comment change in ``flow/extract_vias.tcl``, and at 8ba65d4, where that script reads the LEFs
through ``flow/common.tcl``.

The check
---------

``make clock_slew_b0`` and ``make clock_slew_c0`` (``checks/clock_slew.tcl``, ``mk/clock_slew.mk``)
stand in for the part of the electrical check that sign-off does not make here. They time each
mode at each corner on sign-off's parasitics of the level, after checking that sign-off's
``layout/final.def`` is the level's DEF, and fail on a clock pin over its limit, on a clock pin
judged against more than the constraints' clock-path limit, on constraints without that limit, on
a line of the slew report that they cannot read, and on a pin of a clock net that the report does
not list. The last was seen to fail once on a copy of the check that kept the database's escapes
in the pin names (11,211 of 12,829 clock pins not in the report, on B0 at func SS). On the B0 layout of 3455f4c with sign-off's
parasitics of it the check failed at func SS and shift SS with 1 of 12,829 clock pins over,
``clkbuf_leaf_9__012452_/A`` at 50.04 ps. ``make clock_slew_fails`` runs it on
``tests/cases/clock_slew_long_leaf`` (a ``BUFx4f`` leaf driving one register through 600 ohm and
14 fF): it fails with 2 of 4 clock pins over, ``u_reg/CLK`` at 61.43 ps, and leaves the register's
data pin at 60 ps uncounted.

Not run
-------

The clock-path check was not run on A0, the grade or the derivative, which this change does not
touch. The figures above are the layout tool's timer on sign-off's parasitics; sign-off's own timer
read 0.02 ps more at the one pin where both were read.
