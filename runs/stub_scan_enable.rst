Scan enable tree
================

Run
---

``make detail_place`` on the stand-in netlist of the channel run, with the functional constraints
(``constraints/ivr_func.sdc``) read with ``flow_scan_free`` set, so that ``scan_en`` is timed at its
489 ps input delay.

Diagnosis
---------

The scan swap first tied every SI to the enable, so the enable net had 18,150 loads. The timing
repairs inside global placement strung them into chains of buffers and inverters, up to 20 cells
from the port to a flop. All 400 worst endpoints were SE pins::

    Endpoint                                          Required  Actual   Slack
    u_resid.fifo[1475]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  796.96  918.58 -121.62 (VIOLATED)

A tree left to ``repair_design`` alone, with the enable held through placement, came out worse
(1.4 ns from the port), since it buffers for slew only.

Fix
---

* SI is tied to the flop's own output until stitching, which adds no high-fanout net.
* Through global placement the enable is held low and marked untouchable.
* The stitching step builds the enable's tree by location: groups of 16 loads nearest each other,
  then groups of 8, up to one root (713 buffers in 5 levels on the design's netlist).
* Detailed placement is timed in the functional mode as sign-off reads it, with ``scan_en`` low.

==========================  ============  ===========
figure                      before        after
==========================  ============  ===========
WNS, functional mode        -121.6 ps     -33.2 ps
TNS                         -172,632 ps   -91 ps
enable tree, port to SE     430 ps        not timed
==========================  ============  ===========

With ``scan_en`` free, the placed tree of the design's netlist reaches its farthest SE pins 460 ps
after the port, which does not fit in what the 489 ps input delay leaves of the period (SE slack
-176 ps). The path cannot occur, because the enable is
static in functional operation; the stages after the clock tree need it timed for hold only.
