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

C0 functional ECO
=================

C0 adds the sticky STATUS bit COMMAND_ERROR and the ID 0x49565202 in metal alone, on the base
layers of B0. ``eco/c0/rtl.patch`` and ``eco/c0/tb.patch`` are unified diffs against ``rtl/``
and ``tb/``, which stay as released; make applies them to copies in ``build/ivr_c0``.
``eco/c0/bench_runs`` lists bench runs that C0 would add to the released ones; it lists none,
because the new steps run inside the released ``+test=errors`` run.

=========================  ===========================================================
Target                     What it does
=========================  ===========================================================
``make c0_rtl``            the patched RTL in ``build/ivr_c0/rtl``
``make c0_tb``             the patched testbench in ``build/ivr_c0/tb``
``make c0_design``         the C0 design description, ``build/ivr_c0/design.json``
``make c0_synth``          synthesis of the patched RTL with the A0 script
``make bench_c0``          the C0 testbench on the patched RTL
``make eco_c0``            the C0 database, DEF, netlist, SPEF and GDS from the routed B0
=========================  ===========================================================

The method is given in the specification, section C0 stepping. Sign-off of C0 is configured in
``signoff/ivr_c0.toml``.
