Placement repair and density
============================

Two runs on the baseline settings, each changing one placement setting for a stated reason.

Repair only near convergence
----------------------------

Many of the baseline's critical paths carry inverter pairs and buffers on short nets, added by the
repairs inside global placement while cells were still spread (at overflows 0.30 and 0.18). A run
with ``-keep_resize_below_overflow 0.10`` was to repair on nearly final wires instead. Placement
converged at 0.10, so no repair ran at all, and the design was left with the synthesis buffers
removed and slew repair only:

========================  ==============  ==============
figure                    default         0.10
========================  ==============  ==============
WNS                       -55.4 ps        -177.7 ps
TNS                       -1,232 ps       -66,656 ps
instances                 84,810          67,597
========================  ==============  ==============

The repairs during placement are needed; the default stays.

Density 0.70
------------

The interpolator lanes spread over about 90 x 100 um, and the fan-out of the vertical registers
costs 180 ps. A target density of 0.70 was to pull the lanes closer:

========================  ==============  ==============
figure                    0.60            0.70
========================  ==============  ==============
WNS                       -55.4 ps        -127.2 ps
TNS                       -1,232 ps       -2,666 ps
routing estimate, top 5%  0.71 / 0.71     0.74 / 0.78
========================  ==============  ==============

The worst path moved to the interpolator's vertical columns (``g_column[14]``), and the lanes did
not get shorter fan-out. The density stays at 0.60.
A single draw is within the placer's spread; five draws at each density later confirmed 0.60
("Placement spread over seeds").
