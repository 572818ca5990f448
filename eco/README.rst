B0 ECO
======

The B0 stepping adopts the revised aging rules and changes no function, so this folder holds no
RTL or testbench patch. The ECO is the layout script ``flow/eco_b0.tcl``, with its settings in
``flow/settings/eco_b0.tcl`` and its constraints in ``constraints/ivr_b0_func.sdc`` and
``constraints/ivr_b0_shift.sdc``. It runs on the routed and filled A0 database and writes the B0
views into ``build/ivr_b0``.

=========================  ===========================================================
Target                     What it does
=========================  ===========================================================
``make eco_b0``            the B0 database, DEF, netlist, SPEF and GDS, then the count
``make eco_b0_count``      cells added, resized or moved against A0, and hold-buffer area
``make eco_b0_equiv``      the B0 netlist proved equal to the RTL
``make eco_count_fails``   the count must reject ``tests/cases/eco_too_many_moves.def``
=========================  ===========================================================

Sign-off of B0 is configured in ``signoff/ivr_b0.toml``. The method and the limits are given in
the specification, section ECO for the B0 stepping.
