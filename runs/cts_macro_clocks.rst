Macro clock pins and the clock tree
===================================

Run
---

Two trees built on the same placed database (netlist bb2180fdecea, the placement of
runs/place_current.rst, seed 1), outside the flow, with the settings of ``flow/settings/cts.tcl``:
SLVT ``BUFx12f`` and ``BUFx16f``, clock wire estimated on M5, skew bound 40 ps, slew 50 ps.

1. The 13 macro clock pins taken off ``core_clk`` before the tree, and each hung afterwards on the
   nearest leaf net of the free (ungated) part of the register tree.
2. The macro clock pins left on ``core_clk`` while the tree is built.

Results
-------

Arrivals at SS, estimated parasitics, before timing repair:

==============================  =======================  =======================
figure                          1. hung after the tree   2. kept on the clock
==============================  =======================  =======================
register arrivals (tree)        232 to 251 ps            240 to 250 ps
macro arrivals                  up to 316 ps (derated)   240 to 250 ps
distance, macro pin to leaf     6 to 46 um               (own leaves)
==============================  =======================  =======================

Diagnosis
---------

The builder places no registers over the macros, so the nearest free leaf of an upper luma or
chroma bank stands 30 to 46 um from its clock pin, and that wire and the extra load put the bank
about 70 ps after the registers that launch its address and data. With the pins kept on the clock,
the builder gives each macro a leaf of its own, balanced with the registers of its branch, so no
macro is clocked apart from its registers and no offset is designed in.

Decision
--------

The flow keeps the macro clock pins on the clock while the tree is built (``flow/cts.tcl``). The
figure to watch is the macros' arrival against the mean, which ``make clock_check`` lists with the
registers.
