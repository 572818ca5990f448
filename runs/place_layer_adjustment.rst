Routing capacity in placement
=============================

Run
---

``make detail_place`` with the kit's global-routing layer adjustment of 0.25 on M2 to M7 (a quarter
of each layer's tracks kept back for detailed routing), now a setting of the floorplan stage that
placement and the congestion estimate both apply. Without it, the estimate counted every track and
read no overflow at all. The run was made at the first outline (241 x 151 um) and at the 52% outline
(257 x 161 um), on the netlist efacb65879d5 (58,887 cells); the column without adjustment is the
baseline run on the earlier netlist 727a238eeca2 (59,444 cells), so its timing is not a like
comparison, while the routing figures are.

Results
-------

==========================  ==============  ==============  ==============
figure                      241 x 151,      241 x 151,      257 x 161,
                            no adjustment   0.25            0.25
==========================  ==============  ==============  ==============
first-route overflow        2,590 tracks    7,284 tracks    5,648 tracks
final overflow              0               9 (M4, M6)      0
routing usage               15.4%           21.7%           18.0%
WNS                         -55.4 ps        -81.7 ps        -75.8 ps
TNS                         -1,232 ps       -1,236 ps       -546 ps
failing endpoints           75              83              36
static drop VDD / VSS       1.04 / 1.29%    0.97 / 1.18%    0.94 / 1.03%
==========================  ==============  ==============  ==============

Diagnosis
---------

With the true capacity the placer makes room for wires in the busy areas (the rotate band and the
luma channels' mouths), so some cells move apart and the interpolator's fan-out grows. At the first
outline the design just routes: 9 edges stay over, in M4 and M6 over the luma banks, where the
north pins' wires cross the macros. The 52% outline routes without overflow and halves TNS.

The worst endpoint is now ``res_tvalid`` in both outlines (-82 and -76 ps): the core reset
synchronizer's output reaches the east port through 17 cells of the reset tree. It and the
interpolator lanes go back to the RTL.

Fix
---

The adjustment stays, so that placement and its congestion report see the capacity that routing
will have. The figures support the 52% outline, which is set from the synthesis side.
