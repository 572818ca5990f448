Power grid and static drop
==========================

Run
---

Static drop of the baseline placement, with the cells' power at SS and default activity (98 mW
with placement parasitics, 41 mW of it in the macros' own Liberty), fed over the M9 straps, which
are the block's supply pins. M8 and M9 get the extraction rules' resistance (8.4 and 8.9 mOhm a
square), since the kit gives them none.

Diagnosis
---------

The first grid (M5 straps every 5.4 um, M8 and M9 every 21.6 um) dropped 1.43% on VDD and 1.89% on
VSS already at 89 mW (no wire load), against the limit of 2%. The worst cells sat in the top rows of the pin channels and west of
the first luma bank, 12 um or more from the last M8 strap. Trials on the same placement:

===================================  ===========  ===========
grid                                 VDD          VSS
===================================  ===========  ===========
first grid                           1.43%        1.89%
M8 and M9 every 10.8 um              1.16%        1.24%
and M7 every 5.4 um                  1.09%        1.15%
and M6 every 2.7 um                  1.02%        1.12%
M5 every 2.7 um, M8 and M9 10.8 um   0.57%        0.73%
===================================  ===========  ===========

The trials rebuilt the grid on the placed design at 89 mW, and read lower than the flow's own
figures at 98 mW.

Fix
---

M8 and M9 carry no signals, so their pitch is halved at no cost to routing. M5 straps every 2.7 um
are the largest gain: the rails' current reaches M5 through twice as many via stacks. They take 12%
of M5's tracks, where global routing uses 11%. M7 and M6 stay as they were, since they carry the
signals over the macros.

========================  ===========  ===========
figure                    before       after
========================  ===========  ===========
drop, VDD                 1.71%        1.04%
drop, VSS                 1.94%        1.29%
global route overflow     0            0
========================  ===========  ===========

The "before" column is the flow's figure with M8 and M9 already at 10.8 um. The drop is an
estimate from placement with default activity; sign-off measures it again with the workload's
activity at the typical corner.
