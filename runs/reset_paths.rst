Reset assertion to the handshake outputs
========================================

Each reset synchronizer clears its two flops (``DFFASRHQNx1``) as soon as its reset input falls,
and the second flop's output forces the domain's handshake outputs to 0 through an AND gate
(``apb_pready`` is that output itself). The functional constraints bound the reset ports with
``set_max_delay 888``, and their comment said that this covered the paths on to the handshake
outputs. A timer follows the flops' clear arcs only when ``sta_preset_clear_arcs_enabled`` is set,
and it is not set in the flow or in sign-off. Without it the paths end at the four clear pins:

.. code-block:: text

   u_core_reset_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_SL)  901.66  158.92  742.74 (MET)
   report_checks -from apb_rst_n -to apb_pready -unconstrained: No paths found.

Run
---

``make reset_paths`` (commit a75619c) on copies of the routed databases and SPEF of release 1.1
(A0 of cbe2209, and B0 with ``RESET_STEPPING=b0``), at SS with the functional constraints of each
stepping and the clear and preset arcs followed. Each path runs from the fall of the reset port to
the fall of the output port, with the driving cell, the 10 fF load and the 5% OCV of the
constraints.

==============  =================  ========  ========  =====================
reset           output             A0        B0        margin to 888 ps (A0)
==============  =================  ========  ========  =====================
``core_rst_n``  ``cmd_ready``      484.5 ps  484.5 ps  403.5 ps
``core_rst_n``  ``cur_tready``     400.8 ps  400.8 ps  487.2 ps
``core_rst_n``  ``res_tvalid``     489.3 ps  489.3 ps  398.7 ps
``core_rst_n``  ``m_axi_arvalid``  489.4 ps  489.4 ps  398.6 ps
``core_rst_n``  ``m_axi_rready``   483.6 ps  483.7 ps  404.4 ps
``apb_rst_n``   ``apb_pready``     336.1 ps  336.1 ps  551.9 ps
==============  =================  ========  ========  =====================

.. code-block:: text

   reset_paths: PASS, 6 paths within 888 ps at SS with extracted parasitics, worst 489.4 ps (core_rst_n to m_axi_arvalid)

Every path enters its synchronizer at the second flop's ``RESETN`` pin. ``make reset_paths_fails``
runs the check on ``tests/cases/reset_slow_handshake.v``, whose core reset reaches ``res_tvalid``
through 32 buffers, and the check rejects it:

.. code-block:: text

   reset_paths: FAIL, 1 of 6 paths over 888 ps at SS without wires: core_rst_n to res_tvalid 1032.6 ps

Where the time goes
-------------------

The worst path, ``core_rst_n`` to ``m_axi_arvalid`` on A0, splits as follows. Placement puts the
core synchronizer at (150.2, 62.1) um, near the middle of the registers that it resets, while its
pin is at (3.9, 0) um. The handshake AND gates hang on leaves of the synchronous reset tree, so
the assertion also runs through that tree.

======================================================  =========
part                                                    delay
======================================================  =========
port to the clear pin, four buffers over about 150 um   168.8 ps
clear arc of ``stage2`` (SLVT), ``RESETN`` to ``QN``     69.6 ps
reset tree to the AND gate, eight cells                 185.4 ps
AND gate, port buffer and wire to the pin                65.6 ps
======================================================  =========

The APB synchronizer sits next to its pin (38.6 ps to the clear pin). Its RVT second stage takes
101.0 ps on the clear arc, and the four cells of its reset tree and the port buffer take the rest.

The constraint line read with the arcs followed
-----------------------------------------------

A timer that follows the clear arcs under the ``set_max_delay`` line takes each output's external
delay off the 888 ps, as it does for any path delay that ends at a port with an output delay. That
reading was behind the miss of about 1.6 ns at ``apb_pready`` found earlier on the 1.0 database.
On 1.1 it gives:

=================  ============  =========  ===========
output             output delay  required   slack (A0)
=================  ============  =========  ===========
``apb_pready``     2,000 ps      -1,112 ps  -1,448.1 ps
``m_axi_arvalid``  489 ps        399 ps     -90.4 ps
``m_axi_rready``   489 ps        399 ps     -84.6 ps
``res_tvalid``     356 ps        532 ps     +42.7 ps
``cur_tready``     444 ps        444 ps     +43.2 ps
``cmd_ready``      311 ps        577 ps     +92.5 ps
=================  ============  =========  ===========

The output delays budget a partner's capture after a launching clock edge, and an asynchronous
assertion has none. No layout could meet this reading at ``apb_pready``. The bound is therefore
stated pin to pin in the Interface (section Resets), and the check measures it so. The
constraint's timing was not changed, and its comment now says that the line times the reset ports
to the clear pins and that the check times the paths on to the outputs.

No layout change followed. Should a partner ever need the AXI outputs low at its own flops
within 888 ps, 90.4 ps would have to come from the two parts above that placement decides: the
reset pin's buffer run to the synchronizer, and the reset tree between the synchronizer and the
AND gates.

Release 1.2
-----------

The clean ``make signoff`` of 2ba2f92 (release 1.2) ran ``make reset_paths``, ``make
reset_paths_b0`` and ``make reset_paths_c0`` on the routed A0 with spare cells, the B0 ECO and the
C0 ECO, each with its own SPEF and the functional constraints of its stepping. All three passed:

.. code-block:: text

   reset_paths: PASS, 6 paths within 888 ps at SS with extracted parasitics, worst 472.8 ps (core_rst_n to res_tvalid)

==============  =================  ========  ========  ========  =====================
reset           output             A0        B0        C0        margin to 888 ps (A0)
==============  =================  ========  ========  ========  =====================
``core_rst_n``  ``cmd_ready``      463.6 ps  463.5 ps  463.5 ps  424.4 ps
``core_rst_n``  ``cur_tready``     376.9 ps  376.9 ps  376.9 ps  511.1 ps
``core_rst_n``  ``res_tvalid``     472.8 ps  472.8 ps  472.8 ps  415.2 ps
``core_rst_n``  ``m_axi_arvalid``  468.0 ps  468.0 ps  467.9 ps  420.0 ps
``core_rst_n``  ``m_axi_rready``   462.5 ps  462.5 ps  462.4 ps  425.5 ps
``apb_rst_n``   ``apb_pready``     333.0 ps  333.0 ps  333.7 ps  555.0 ps
==============  =================  ========  ========  ========  =====================

Every path again enters its synchronizer at the second flop's ``RESETN`` pin. The paths are 16.5 to
23.9 ps shorter than in 1.1 at the core outputs and 3.1 ps at ``apb_pready``, and the worst moved
from ``m_axi_arvalid`` to ``res_tvalid``. The B0 ECO and the C0 ECO move no path by more than
0.7 ps. The worst path of A0 splits as follows:

======================================================  =========
part                                                    delay
======================================================  =========
port to the clear pin, four buffers                     145.2 ps
clear arc of ``stage2`` (SLVT), ``RESETN`` to ``QN``     71.8 ps
reset tree to the AND gate, five cells                  181.4 ps
AND gate, slew buffer and wire to the pin                74.4 ps
======================================================  =========

Read with the outputs' external delays, as in the section above, the paths of A0 give -69.0 ps at
``m_axi_arvalid``, -63.5 ps at ``m_axi_rready``, +59.2 ps at ``res_tvalid``, +67.1 ps at
``cur_tready``, +113.4 ps at ``cmd_ready`` and -1,445.0 ps at ``apb_pready``, and those of B0 and C0
within 0.7 ps of them. A partner that needed the AXI outputs low at its own flops within 888 ps
would now need 69.0 ps from the placement.

Not checked
-----------

Only SS was run, and only the assertion. The release is synchronous and is timed by sign-off from
the synchronizers' clocks. The SPEF is the flow's single extraction of each stepping.
