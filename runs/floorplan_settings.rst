Floorplan settings per level
============================

Change
------

The floorplan script placed each interface's pins on A0's sides in code and fixed A0's macro
columns, and the floorplan check mapped ``cmd_`` and ``cur_`` to the south and ``res_`` to the east
with a 3% utilization tolerance and no outline or aspect check. A level built from a settings folder
alone would have had A0's sides and passed the check.

These are now settings of ``flow/settings/floorplan.tcl``, with A0's values as the defaults:

==============================  ==================================================================
setting                         holds
==============================  ==================================================================
``pin_regions``                 ports, side and span of each interface, as expressions of the
                                macro places (A0's spans are those the script computed before)
``scan_pin_span``               the part of the west edge that the scan pins share out
``luma_west``                   the luma block's west edge (A0: the sequencer's 28 um)
``view_east_margin``            the current-view banks' distance from the east edge (A0: 0)
``*_orientations``              the orientation of each bank of each group
``blocked_channels``            the pin channels under a placement blockage
``check_pin_sides``             the floorplan check's side of each interface prefix
``check_pin_layers``            the pin layer of each side
``check_pin_spans``             the plan's span of each prefix (none in A0)
``check_aspect``                the outline's aspect, held within 0.005; the outline itself is
                                held to ``die_width`` and ``die_height``
``utilization_tolerance``       the bound of utilization at the floorplan about its target, or
                                none for a figure alone
==============================  ==================================================================

``flow/settings/scan.tcl`` gains ``chain_end_source``: ``band`` (A0) takes a chain's ends from its
own band of flops, ``nearest`` first gives each chain the core flops nearest its pins, for a level
whose scan pins stand beside only some bands. A level now names a list of settings folders in
``LEVEL_SETTINGS`` (the grade ``flow/settings_1g25``), each overriding the released settings and
the folders before it. ``cell_check`` reports utilization at the floorplan as a figure when no
tolerance is given.

Run
---

In the working build of release 1.3 (the clean build of 9fb720e, /var/cache/ivr-build), with the
change in place: ``make floorplan`` for A0 and the grade wrote floorplan databases equal byte for
byte to the old ones. Every layout stage from ``place`` on then ran again, because it reads the
floorplan settings, and ``make final eco_b0 eco_c0 final_1g25`` rebuilt the four levels.

=========  ==========================  ==============================================
level      final DEF                   SHA-256, first 16 digits, after and in 1.3
=========  ==========================  ==============================================
A0         ``build/ivr/final/ivr.def``     ``e83c5b3c49d48598`` (equal)
B0         ``build/ivr_b0/ivr.def``        ``696c38c12b0abe70`` (equal)
C0         ``build/ivr_c0/ivr.def``        ``226de6f63236751f`` (equal)
grade      ``build/ivr_1g25/final/ivr.def``  ``77a080f32f3f8de7`` (equal)
=========  ==========================  ==============================================

The 1.3 figures are those of the clean ``make signoff`` of 9fb720e, whose build was kept. The
floorplan check passes on A0 with the new settings (``make floorplan_check``, 6,844 items) and
still rejects ``tests/cases/pin_wrong_side.def`` (``make floorplan_check_fails``).
