Core reset synchronizer at the centre
=====================================

Run
---

``make detail_place`` on the 52% outline with the trial netlist efacb65879d5, over placer seeds 1 to
10, first with the core reset synchronizer where the placer puts it (at its pin, in the southwest
corner), then with its two flops fixed at the middle of the core's width, just south of the luma
block.

Diagnosis
---------

The synchronizer's output is the synchronous reset of every core register and also gates the
handshake outputs on three edges, whose budgets leave 373 to 551 ps from the clock. Its tree is
built by the repairs during placement, and from the southwest corner ``res_tvalid`` on the east edge
lay 14 to 17 buffers away: the worst endpoint of seed 1 (-65.8 ps), and within 27 ps of failing in
three other draws. Its asynchronous input has a whole period (888 ps) to cross the die, so the
synchronizer can stand anywhere.

Fix
---

The synchronizer's flops are placed by name query (``u_core_reset_sync.*``) at the middle of the
core, 4 um below the lower luma row's halo, fixed before global placement.

=====================  ============================  ============================
figure, seeds 1 to 10  at its pin                    at the centre
=====================  ============================  ============================
WNS, each seed         -65.8 -20.6 -16.1 -11.3       -31.7 -29.5 -15.1 -11.3
                       -14.5 -39.4 -56.1 -50.8       -46.4 -37.8 -69.5 -47.3
                       -61.5 -28.3 ps                -21.2 -35.5 ps
WNS, median            -33.9 ps                      -33.6 ps
TNS, median            -268 ps                       -177 ps
draws worse than -44   4                             3
=====================  ============================  ============================

``res_tvalid`` keeps at least 55 ps in every draw. The spread of the draws is unchanged, and the
worst draws now end in the interpolator lanes, in ``u_cache.chroma_addr`` (seed 7, a 28-cell cone
from ``u_seq.u_read.u_chroma.margin_row``) and, once, at ``m_axi_arvalid`` (seed 8, -47 ps), which
the reset now reaches from the centre over the luma banks. The handshake outputs stay tied to one
synchronizer in the RTL; a copy of its last stage for each group of outputs would free them from
the tree.
