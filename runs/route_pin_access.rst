Pin access and the trunk rule in the first routes
=================================================

Runs
----

``make route`` on netlist 08c0be7a32d2 (the RTL of e66de2a, with the interpolator's registered
filter trees), three times, each on the fix of the one before.

Results
-------

=====  ===========================================================  ==================================
run    what the router reported                                     fix
=====  ===========================================================  ==================================
1      ``DRT-0073``: no access point for 2,447 pins, every signal    macros lowered onto M4 tracks
       pin of the 13 macros
2      4 violations left after 16 rounds, ``RightWayOnGridOnly``    corner pins snapped to tracks
       on M5 at ``core_clk`` and ``core_rst_n`` and on M4 at
       ``apb_clk`` and ``apb_rst_n``; ``DPL-0050``, no fillers
       for the LVT rows
3      routed with 0 violations; ``DRT-9973``: the trunk's          trunk rule at the least width,
       double-width wires written as taper (167 um), without the    double spacing
       rule's spacing
=====  ===========================================================  ==================================

Diagnosis
---------

Each macro pin is a 24 nm square on M4, one wire wide, so it is reachable only from an M4 track
(origin 12 nm, pitch 48 nm). The floorplan put the macros on the 270 nm row grid alone. The pin of
``addr_in[0]`` lies 38.172 um above the origin of an unflipped bank, so it is on a track only where
the bank's origin is a multiple of 48 nm, and a flipped bank needs an origin 24 nm off that. No
bank met its condition (``g_luma[0]`` had its pins at track 3258.75, ``g_luma[4]`` at 1333.875).
Rows and tracks meet every eight rows (2.16 um), so ``put_macro`` in ``flow/floorplan.tcl`` now
lowers each bank by up to seven rows until its first M4 pin is on a track. The upper luma row moved
down 1.62 um, the lower 0.81 um, the chroma banks 0.54 um and the current-view banks 1.35 um. The
floorplan check still passes on every target.

The four corner pins stood at 2.0 and 4.0 um from the corner, between tracks of M4 and M5. They now
stand on the nearest tracks, at 1.980 and 3.948 um, still within the 10 um that the requirements
allow.

M6 and M7 allow only widths of 0.032, 0.16, 0.288 um and up (the technology LEF's width table), so a
double-width wire of 0.064 um cannot be drawn. The router then keeps the least width and drops the
rule's spacing as well. The trunk rule now keeps the least width and doubles the spacing, which
the router keeps (0 um written as taper).
