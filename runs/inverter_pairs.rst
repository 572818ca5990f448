Inverter pairs merged after setup repair
========================================

Cause
-----

With placement leaving the netlist alone (Global placement without its own repair), the setup
repair of the clock tree stage still left 9,128 ``rebuffer`` inverters, and 4,059 back-to-back
pairs stood on nets of one load, 3,563 of them two ``INVx1``. The 1.0 analysis put such a pair at
28 to 42 ps, a buffer of two stages that the repair builds from inverters. Most of them sit behind
``FAx1`` outputs, which need a stage for slew, so the stage is kept and only its second cell goes.

Change
------

After each setup repair (clock tree stage and repair on global routes), a pair whose second
inverter's output has setup slack of at least ``pair_merge_slack`` (0 ps) becomes one buffer,
``BUFx`` of the second inverter's drive and threshold, at the first inverter's place
(``merge_inverter_pairs`` in the layout's common script). Hold repair and legalization follow as
before, and the later stages repair any slew that the change breaks.

Result
------

A trial on the clock tree database merged 3,805 pairs with 25 ps of slack and 3,817 with 0 ps,
and the worst slack stayed at +13.6 ps and +11.9 ps; a setup repair after the merge then gained
back to +29.7 ps while removing 119 cells. In the flow:

==============================  ======================  ======================
figure, routed repair stage     placement left alone    and pairs merged
==============================  ======================  ======================
setup WNS, SS                   +18.7 ps                +18.0 ps
TNS, SS                         0                       0
hold, FF                        +15.2 ps                +14.8 ps
standard cells (stage metric)   79,118                  75,279
cell area                       10,870.5 um2            10,817.1 um2
``rebuffer`` inverters          9,128                   1,970
power at the workload, TT       75.52 mW                75.60 mW
==============================  ======================  ======================

The clock tree stage merged 3,817 pairs and the repair on global routes 47. The power is that of
``signoff run --only power`` on each build at TT. Merging the pairs did not lower it (75.52 to
75.60 mW); the cause of the small rise was not examined.

Tried with it and left out, each on the same netlist and flow (figures at the routed repair stage;
power not measured):

========================================================  =======  ======  ============  ===========
idea                                                      setup    hold    cells         area
========================================================  =======  ======  ============  ===========
power recovery (``repair_timing -recover_power 100``)      +21.8    +14.7   75,047        10,806.7
after setup repair at the clock tree
the same after the repair on global routes too, with a    +12.2    +14.5   74,896        10,761.5
lower price of period in area
lower price of period in area alone                        +21.5    +12.5   75,173        10,785.4
slack given to area in placement and setup repair          +1.2     +13.7   79,603        10,873.2
(without the pair merge)
slew repair after legalization without its 10% margin      +28.1    +12.0   79,124        10,883.1
(without the pair merge)
========================================================  =======  ======  ============  ===========

None reached the cell area target of 10,600 um2, because the buffers that slew and hold need and
the inverters behind the flops' ``QN`` outputs stay; the largest lever was in synthesis (Clock
gating inferred in synthesis).
