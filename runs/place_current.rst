Placed timing on the current netlist
====================================

Run
---

``make detail_place`` at commit c888ec8 on a frozen copy of the synthesized netlist bb2180fdecea
(59,227 cells), placer seeds 1 to 10. Then, as a trial outside the flow, ``repair_timing -setup``
and a legalization on the worst draw's database, to see how far the stage after placement has to
go.

Results
-------

=====  ===========  ===========  =========  ===================================================
seed   WNS          TNS          failing    worst endpoint
=====  ===========  ===========  =========  ===================================================
1      -22.6 ps     -212 ps      29         ``u_interp.g_column[5]...saved_sum[7]``
2      -27.3 ps     -288 ps      35         ``u_interp.g_lane[6]...saved_sum[20]``
3      -124.2 ps    -808 ps      39         ``u_interp.g_lane[3]...saved_sum[20]``
4      -26.2 ps     -113 ps      10         ``u_interp.g_lane[3]...saved_sum[19]``
5      -57.9 ps     -403 ps      25         ``u_interp.g_lane[0]...saved_sum[21]``
6      -30.1 ps     -229 ps      16         ``u_interp.vertical[11][15]``
7      -66.7 ps     -525 ps      28         ``u_interp.g_lane[5]...saved_sum[20]``
8      -30.6 ps     -234 ps      24         ``u_interp.g_lane[0]...saved_sum[12]``
9      -48.1 ps     -181 ps      19         ``res_tvalid``
10     -45.7 ps     -471 ps      22         ``u_interp.g_column[5]...saved_sum[12]``
=====  ===========  ===========  =========  ===================================================

Median WNS -38.2 ps and median TNS -261 ps; five draws are worse than -44 ps. Cell area is 10,617
to 10,641 um2 and global routing ends with 0 to 3 edges over. For seed 1 the floorplan check passes
on every target, and the static drop estimate is 1.03% on VDD and 1.10% on VSS.

Diagnosis
---------

The worst draw's path (seed 3) shows the pattern of every interpolator miss::

    u_interp.vertical[5][15]/QN              62.8
    rebuffer7998, load_slew29778, 29779     +203.6  fan-out to the lanes, two wire repeaters
    _089602_ (AND2), rebuffer10490          +106.8  term select
    six FAx1 levels                         +403.3
    five inverter pairs, one after each FA  +191.6
    saved_sum[20]/D                          938.2  (required 813.9)

The inverter pairs were put in by the repairs during global placement while the lanes were still
spread out; on the final placement each drives under 2 fF and costs about 38 ps.

=============================================  =============  ==========================
trial on seed 3                                WNS            SLVT share of cells
=============================================  =============  ==========================
as placed                                      -124.2 ps      6.1%
``repair_timing -setup``                       +34.1 ps       not counted
``repair_timing -setup -skip_pin_swap``        +28.2 ps       7.5%
=============================================  =============  ==========================

Sizing alone (``-skip_pin_swap`` keeps the logic and its pin order) takes the worst draw to +28 ps
within the SLVT limit, so the placed misses are within reach of the repair after placement. The
interpolator stage is still the tightest in the block, and a register inside its carry-save tree
would leave margin for the clock tree and extraction.
