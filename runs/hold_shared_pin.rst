Hold buffers at a shared D pin
==============================

The worst setup path of A0 in release 1.0 and again in release 1.2 runs from ``cur_tvalid`` into
the current-view store, and each time it ends through hold buffers at the D pin of the store
register. The clean run of release 1.2 (2ba2f92) passed with +17.1 ps only because the routed
repairs aim 15 ps early, and the buffers are still on that path.

=================================  ===================  ====================  ===================
figure                             1.0                  1.2, first build      1.2, release
=================================  ===================  ====================  ===================
endpoint in ``u_resid.u_store``    entry_data[0][33]    entry_data[0][121]    entry_data[0][64]
hold buffers at its D pin          2                    4                     3
setup slack at SS, sign-off        +15.0 ps             -10.6 ps              +17.1 ps
=================================  ===================  ====================  ===================

The first build of 1.2 is that of commit 2f09c1f, the first with spare cells (run record "Spare
cells in the A0 base layers"), and 1.0 is in the run record "Standard cells and power of release
1.0", section "The worst setup path and its hold buffers". In the release the flow's report after
the routed repair lists 20 endpoints ``entry_data[0][*]`` from ``cur_tvalid`` between +20.3 and
+29.5 ps, each through three hold buffers at its D pin.

The release path in the sign-off report of A0:

.. code-block:: text

   0.7063 v input external delay
   0.7085 v cur_tvalid (in)
   0.7462 v port_buffer_5291402/Y (BUFx4f_ASAP7_75t_R)
   ...
   0.8945 v load_slew74941/Y (BUFx12_ASAP7_75t_SL)
   0.9487 v _087175_/Y (AO32x1_ASAP7_75t_R)
   0.9800 v hold88082/Y (BUFx2_ASAP7_75t_R)
   1.0088 v hold88083/Y (BUFx2_ASAP7_75t_R)
   1.0483 v hold88084/Y (BUFx4_ASAP7_75t_R)
   1.0483 v u_resid.u_store.entry_data[0][64]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   0.0171   slack (MET)

Cause
-----

The ``AO32`` ahead of the D pin takes the arriving beat on ``B1`` (``cur_tdata[64]``, behind a hold
buffer of its own) under the write enable on ``B2``, and entry 1 of the store on ``A2`` and ``A3``
under the term on ``A1``. Both enables come from ``cur_tvalid`` (+21.2 and +25.4 ps of setup at SS
in the timing below). Every path into the register runs through that gate and the pin. Only the path
from ``cur_tdata[64]`` needs hold delay: it starts at the port with a minimum input delay of 0 and
reaches the pin through two cells. Hold repair puts its buffers at the endpoint that it repairs, the
D pin, so the three buffers also delay the ``cur_tvalid`` paths, which need none of them, by 99.5 ps
at SS.

The routed A0 of the release was timed in the layout tool at SS and FF with its extraction and the
functional constraints of A0, and then with the three buffers taken out of the loaded database, the
extraction of every other net kept:

==================================================  =============  ===============
figure at ``entry_data[0][64]``                     as released    buffers removed
==================================================  =============  ===============
setup at SS, worst path                             +21.2 ps       +114.9 ps
setup at SS, through ``B2`` (``cur_tvalid``)        +21.2 ps       +121.5 ps
setup at SS, through ``B1`` (``cur_tdata[64]``)     +179.5 ps      +279.7 ps
hold at FF, through ``B1``                          +30.2 ps       -9.8 ps
hold at FF, through ``B2``                          +105.4 ps      +65.4 ps
==================================================  =============  ===============

The layout tool reads the worst setup 4.1 ps above sign-off. The ``cur_tdata[64]`` branch has
179.5 ps of setup slack, so a delay of about 15 to 25 ps at FF on that branch alone would meet its
hold with the B0 uncertainty and leave the ``cur_tvalid`` path as it would be without buffers.

With the setup margin of 15 ps in the routed repairs (``setup_margin`` in flow/settings/route.tcl)
the first build of 1.2 passed at +8.6 ps, and the release at +17.1 ps. The margin cured the result,
not the cause: the repair still places hold delay at a pin that the setup-critical path shares, and
a change that moves the placement can put the buffers on another such endpoint.

The 1.25 GHz grade
------------------

The grade's hold repair delays the branch that needs it, not a D pin that every path into the
endpoint shares. Its flow places that delay on the branch from the port or register that needs it,
ahead of the gate where the paths into the endpoint join. The grade also
registers ``cur_tvalid`` and ``cur_tdata`` beside their pins in a two-entry skid register, so the
enable of the store starts at a register and not at a port with 400 ps of input delay.

Not checked
-----------

The removal was not legalized, routed or extracted again, and the joined net has no wire of its own,
so the right column is a little optimistic. Only ``entry_data[0][64]`` was timed, not the 19 other
endpoints of the flow's report, and only on A0. The B0 and C0 of the release have the same three
buffers on the same worst path (+16.6 and +15.6 ps at sign-off) and were not timed without them.