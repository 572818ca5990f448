Global placement without its own repair
=======================================

Cause
-----

The cause analysis of release 1.0 (Standard cells and power of release 1.0) found that 24,882 of
the 29,129 cells that the layout added came from the design repair inside timing-driven global
placement, which ran with the overflow still at 0.5 and added 16% of area::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1456.630 um^2 (+15.99%)

It buffered wires that legal placement then shortened, strung inverter pairs behind weak adder
outputs, and left 403 inverters with no load once the scan chains were stitched. No later stage
takes such cells out.

Change
------

``global_placement -timing_driven`` keeps its net weights but gets
``-keep_resize_below_overflow 0``, so it leaves the netlist alone. The slew repair after
legalization and the setup repair of the clock tree stage then work on legal wires.

Result
------

Both columns are the routed repair stage of the 1.0 netlist (59,082 standard cells) with the flow's
own extraction, and the power of ``signoff run --only power`` on the same build at TT.

==============================  ============  ======================
figure                          1.0 flow      placement left alone
==============================  ============  ======================
setup WNS, SS                   +15.0 ps      +18.7 ps
TNS, SS                         0             0
hold, FF                        +13.6 ps      +15.2 ps
standard cells (stage metric)   86,641        79,118
cell area                       11,094.7 um2  10,870.5 um2
``rebuffer`` inverters          18,539        9,128
power at the workload, TT       75.65 mW      75.52 mW
==============================  ============  ======================

The detailed placement now ends at -215 ps WNS (-2.9 before), since no setup repair has run yet,
and the clock tree stage's setup repair closes it: 1,446 ends, 11,151 buffers inserted and 2,220
removed. That repair strings its own inverter pairs (9,057), which the next change takes up. The
stage metric counts cells of LEF class ``CORE`` and leaves out the 18 tie cells.

Repair during placement only from the later pass (``-keep_resize_below_overflow 0.2``) was worse:
85,641 cells and 11,206.3 um2 at setup +4.0 ps. The power of that run was not measured.
