Core reset synchronizer at the centre
=====================================

Run
---

``make detail_place`` on the 52% outline over placer seeds 1 to 10, with the core reset
synchronizer where the placer puts it (at its pin, in the southwest corner) and with its two flops
fixed at the middle of the core's width, just south of the luma block.

Why it was tried
----------------

The synchronizer's output is the synchronous reset of every core register and also gates the
handshake outputs on three edges, whose budgets leave 373 to 551 ps after the clock. On the trial
netlist efacb65879d5, seed 1 failed at ``res_tvalid`` by 65.8 ps: from the southwest corner the
reset reached the east port through 14 to 17 buffers of the tree that placement builds. Its
asynchronous input has a whole period to cross the die, so the synchronizer could stand anywhere.

First comparison, withdrawn
---------------------------

The first series compared seeds 1 to 5 at the pin with seeds 1 to 10 at the centre, and found the
same median WNS and a better median TNS. The synthesis netlist was rebuilt during the series
(efacb65879d5 to e5bdbdc818df, 58,887 to 59,217 cells), so the two arms did not see the same
design, and the change was committed on that evidence.

Comparison on one netlist
-------------------------

Both arms again, on a frozen copy of e5bdbdc818df and the flow of commit fc1606c:

=====================  ============================  ============================
figure, seeds 1 to 10  at its pin                    at the centre
=====================  ============================  ============================
WNS, each seed         -43.2 -42.4 -26.7 -86.2       -72.1 -39.2 -48.1 -10.0
                       -56.5 -39.0 -35.2 -38.5       -62.1 -29.6 -66.0 -21.3
                       -19.4 -87.1 ps                -42.9 -60.4 ps
WNS, median            -40.7 ps                      -45.5 ps
TNS, median            -237 ps                       -262 ps
draws worse than -44   3                             5
worst endpoints        interpolator in all 10        interpolator in 9,
                                                     ``u_cache.chroma_addr`` in 1
=====================  ============================  ============================

No handshake output failed in either arm on this netlist. The centre brings no gain that the
placer's spread can show, so the synchronizer is left to the placer again. The handshake outputs
still hang on the reset tree, and a copy of the last synchronizer stage for each group of outputs
is the RTL's way to take them off it.
