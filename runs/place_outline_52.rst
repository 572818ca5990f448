Outline at 52% utilization
==========================

Run
---

The baseline run with the die enlarged from 241 x 151 um to 257 x 161 um (core 254.8 x 158.8 um,
1.6:1), which brings the trial netlist to 52% at the floorplan. The macros keep their places
relative to the north, south and east edges, so the extra width goes between the chroma banks and
the current-view banks.

Results
-------

========================  ==============  ==============
figure                    241 x 151 um    257 x 161 um
========================  ==============  ==============
utilization, floorplan    59.4%           52.0%
utilization, placed       66%             58%
WNS                       -55.4 ps        -63.2 ps
TNS                       -1,232 ps       -988 ps
cell area                 10,658 um2      10,620 um2
========================  ==============  ==============

The worst paths stay in the interpolator lanes. The larger outline changes timing by less than the
run-to-run spread of the placer, and gives global placement room (its least feasible density was
0.60 at 241 x 151, right at the target). The outline is fixed from the synthesis side; these
figures were passed on for it.
