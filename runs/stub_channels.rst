Channel blockages in legalization
=================================

Run
---

``make detail_place`` on a stand-in netlist (53,497 cells, 9,074 flops, the block's ports and its 13
macros), synthesized from throw-away RTL before the design's netlist existed; the stand-in is not
kept. The floorplan had partial blockages of 25% over the six pin channels and the current-view banks
unflipped on the south edge.

Diagnosis
---------

Global placement left the channels at 8 to 13% density, under the cap. The legalizer then emptied
them completely, because it takes a partial blockage for a full one::

    max displacement           53.2 u
    delta HPWL                   11 %

Of the cells moved more than 10 um (2,149), the largest group came from the channel between the
second and third current-view banks. That channel was closed at its south end by the core edge, so
its cells went 50 um west, past the first bank. One of them, an ``AO221`` in the current-view read
mux, was the worst path at -263 ps with a 260 ps slew.

Fix
---

The channel blockages cap global placement and are made soft before repair and legalization
(``flow/detail_place.tcl``), so legalization keeps the cells near where the placer put them and the
channels keep their low density. The current-view banks were lifted 8 um off the south edge, which
opens their channel at both ends, and flipped (``MX``, ``R180``) to bring the read-data pins north,
next to the residual logic.

========================  ===========  ==========
figure                    before       after
========================  ===========  ==========
max displacement          53.2 um      21.0 um
legalized HPWL increase   11%          2%
channel density           0%           12 to 17%
========================  ===========  ==========

The remaining displacement of 21 um comes from cells that global placement puts over the macros.
