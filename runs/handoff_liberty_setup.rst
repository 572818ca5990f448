Setup of the progress inputs in the SS timing views
===================================================

The clean run of release 1.1 (commit cbe2209) failed ``make handoff_check`` and ``make
handoff_b0_check`` at SS on four setup arcs that the Liberty view put more than the check's 30 ps
below sign-off's figure. 45 other setup arcs lay more than 30 ps above it, and no path report had
confirmed either side::

   handoff_check a0_liberty_SS: prog_picture[4] setup from core_clk: -52.7 ps in the Liberty, -18.2 ps by sign-off (-34.4)
   handoff_check a0_liberty_SS: prog_row[17] setup from core_clk: -58.2 ps in the Liberty, -24.5 ps by sign-off (-33.7)
   handoff_check a0_liberty_SS: prog_picture[0] setup from core_clk: -62.2 ps in the Liberty, -30.1 ps by sign-off (-32.1)
   handoff_check a0_liberty_SS: prog_valid[1] setup from core_clk: -54.0 ps in the Liberty, -22.2 ps by sign-off (-31.8)
   handoff_check a0_liberty_SS: setup above sign-off, unconfirmed: 45, the largest apb_paddr[7] setup from apb_clk: 299.2 ps in the Liberty, 220.3 ps by sign-off (+79.0)

What was run
------------

The work ran on copies of the routed 1.1 A0 and B0 (62,452 and 62,910 cells) in
``/var/cache/ivr-build/liberty``. The views then in ``build/ivr/final/views`` came from an earlier
database, so the views of both copies were written again with ``flow/mode_sdc.tcl``,
``flow/timing_model.tcl`` and ``flow/abstract.tcl`` as make runs them. With the unchanged check
they give the figures of the release run to 0.1 ps. ``signoff run signoff/ivr.toml --only slack``
with ``-D layout`` on the A0 copy, and the same for B0, gave +23.2 and +21.2 ps of setup and +13.7
and +8.6 ps of hold, as in the release.

Sign-off's own session was then set up again at SS, TT and FF: its libraries, its database and
SPEF of the corner, the committed functional constraints with their port drivers, propagated
clocks and on-chip variation. ``report_checks -from`` each of the 482 inputs other than the
clocks, to every register data pin and clock-gate enable, gave the worst setup path of the 464
that have one (not the 14 reserved command bits, ``m_axi_rlast``, ``scan_en`` and the resets). The same report was
taken for ``prog_picture[4]`` in the session of ``flow/timing_model.tcl``, which the view is
written from, with 20.4 ps at the pin. The two reports at SS, from the clock edge at the
reference register::

   sign-off                                          Cap    Slew   Delay    Time
                                                                            252.60 ^ u_interp.g_pair[1].vertical[0][14]$_DFF_P_/CLK
                                                                  400.00    652.60 v input external delay
   prog_picture[4] (in)                             12.89   50.97   27.74    680.34 v
   hold88915/A (BUFx4_ASAP7_75t_R)                          56.32    0.00    680.34 v
   hold88915/Y (BUFx4_ASAP7_75t_R)                          15.96   56.31    736.65 v
   u_seq.u_lines.report_picture[2][0]$_DFF_P_/D                                818.50   data arrival time
   capture clock 211.69 ps (4.44 ps of it the clock pin's driver), setup 20.53 ps, slack 234.55 ps

   view's session                                    Cap    Slew   Delay    Time
   prog_picture[4] (in)                             12.13   20.40    0.00    646.75 v
   hold88915/A (BUFx4_ASAP7_75t_R)                          34.13    6.23    652.98 v
   hold88915/Y (BUFx4_ASAP7_75t_R)                          15.12   48.10    701.09 v
   u_seq.u_lines.report_picture[2][0]$_DFF_P_/D                                782.73   data arrival time
   capture clock 207.40 ps, setup 20.46 ps

Cause
-----

The views are written without the port drivers of the constraints, as the sign-off command's
notes require, so each arc starts at the pin and the pin's capacitance stands for the port net.
The check's figure from sign-off, the budget less 1.05 times the reference register's mean arrival
less the listed slack, starts at the input of the ``BUFx4_ASAP7_75t_R`` that the constraints put on
every port. It therefore holds the delay that this driver takes to charge the port net, and the
slower edge that it leaves at the pin, while the check looked every arc up at the clock pin's
20.4 ps. In 1.1 the first cell behind most progress inputs is a hold buffer beside the input's
register, for ``prog_picture[4]`` about 60 um south of the pin (pin at 26.5, 161.7 um,
``hold88915`` at 25.7, 100.4 um), so the four pins carry 9 to 13 fF, where the earlier build had 1 to 6 fF, and the driver
takes 22 to 29 ps of sign-off's path. For ``prog_picture[4]`` the -34.4 ps split into -29.9 ps for
the driver and its slew (165.90 ps from the driver's input against 135.98 ps from the pin),
-7.0 ps for the reference (the check takes the late arrival as 245.6 ps, sign-off launched at
252.6 ps), +4.3 ps for the clock pin's driver in sign-off's capture, and -1.8 ps between the model
and its own session's path and setup time.

The views are not optimistic. With sign-off's driver on the pin, the setup arc of every input lies
within -2.4 to +8.4 ps of its path report at SS (median +0.6 ps), -1.2 to +7.7 ps at TT and -0.9 to
+6.5 ps at FF. The 2.4 ps below (``m_axi_rdata[23]``) is the difference between a driver into
the pin's lumped capacitance and into the extracted port net. The 45 arcs above sign-off are
confirmed too: sign-off lists each endpoint's worst path alone, so for those inputs it lists a
lighter path. The worst path from ``apb_paddr[7]`` ends at the enable of ``clockgate$_345``, whose
worst path sign-off lists from ``apb_paddr[2]``, and gives 294.0 ps against 298.5 ps in the view.
Over all inputs at SS sign-off's listed figure lies -73.8 to +7.0 ps from the path reports.

Fix
---

``flow/timing_model.tcl`` stays as it is: one corner a session, the router's SPEF, the 5% OCV of
the constraints, propagated clocks and no port driver. The comparison in
``checks/handoff_check.py`` now puts sign-off's driver on each pin of the view, as the timer does
with the constraints' ``set_driving_cell``: it reads the driver and its input transition from
sign-off's record, takes its tables from the kit's Liberty of the corner (``--cells``, given by
``mk/handoff.mk``), adds to an arc what the pin's capacitance adds to the driver's delay, and looks
the arc up at the slew that the driver leaves there. The clock pin's driver adds to the launch of
a clock-to-output arc and to the capture of a setup arc. A setup arc is paired with the driver's
edge of the same direction, and an input-to-output arc by its timing sense. The tolerance stays at
30 ps. ``make handoff_check_fails`` also runs ``tests/cases/handoff_setup_low``, the SS view of
``prog_picture[4]`` with its setup 60 ps lower and sign-off's record of that input, and the check
rejects it::

   handoff_check liberty: prog_picture[4] setup from core_clk: -87.2 ps in the Liberty, -18.2 ps by sign-off (-69.0)
   handoff_check liberty: FAIL, 1 faults

``make handoff_check`` and ``make handoff_b0_check`` with ``BUILD`` on the copies then pass at
every corner, with the LEF, GDS and netlist read-backs as before.

==================  ==========  ==========  ==========  ===========  ===================  ===================
input, SS           Liberty,    Liberty,    sign-off    path report  Liberty less         Liberty less
                    before      after       figure                   sign-off, A0,        sign-off, B0,
                                                                     before to after      before to after
==================  ==========  ==========  ==========  ===========  ===================  ===================
prog_picture[4]     -52.7 ps    -27.2 ps    -18.2 ps    -25.3 ps     -34.4 to -9.0 ps     -34.5 to -8.9 ps
prog_row[17]        -58.2 ps    -31.3 ps    -24.5 ps    -31.5 ps     -33.7 to -6.8 ps     -33.8 to -6.6 ps
prog_picture[0]     -62.2 ps    -35.1 ps    -30.1 ps    -37.1 ps     -32.1 to -5.0 ps     -32.2 to -4.8 ps
prog_valid[1]       -54.0 ps    -31.3 ps    -22.2 ps    -29.2 ps     -31.8 to -9.1 ps     -31.8 to -9.1 ps
prog_valid[0]       -53.1 ps    -30.6 ps    -24.9 ps    -32.0 ps     -28.2 to -5.7 ps     -28.2 to -5.7 ps
apb_paddr[7]        299.2 ps    298.5 ps    220.3 ps    294.0 ps     +79.0 to +78.2 ps    +79.0 to +78.2 ps
==================  ==========  ==========  ==========  ===========  ===================  ===================

The Liberty and path-report columns are those of A0. The range of each kind of arc, Liberty less
sign-off, in A0 (B0 alike within 0.7 ps):

=====================  ===========================  ===========================  ===========================
arcs                   SS, before and after         TT, before and after         FF, before and after
=====================  ===========================  ===========================  ===========================
setup, 451 inputs      -34.4 to +79.0,              -21.5 to +55.8,              -16.7 to +38.7,
                       -9.4 to +78.2 ps             -5.2 to +54.9 ps             -5.1 to +37.2 ps
clock-to-output        -12.1 to +8.2,               -7.4 to +6.1,                -5.0 to +6.4,
                       -7.3 to +13.9 ps             -4.2 to +9.9 ps              -2.4 to +9.3 ps
input-to-output        -22.8 to -14.5,              -15.3 to -9.6,               -11.2 to -6.9,
                       -20.4 to -12.1 ps            -14.0 to -8.3 ps             -10.3 to -6.1 ps
verdict                FAIL (4), PASS               PASS, PASS                   PASS, PASS
=====================  ===========================  ===========================  ===========================

Not checked
-----------

The check still takes the reference register's late and early arrivals as 1.05 and 0.95 times
the mean that sign-off records. At SS sign-off launched 7.0 ps (``core_clk``) and 4.3 ps
(``apb_clk``) later than that, which makes the check stricter on setup by as much. The
input-to-output arcs stay 12 to 20 ps below sign-off at SS, because sign-off's figure for a path
from an APB input to an APB output takes the reference register late at the launch and early at
the capture with no credit for their common path. No path report was taken of an output or of
the B0 copy, and the check compares no hold arc. The split between the router's SPEF, from which
the views are written, and sign-off's own extraction was not measured apart. ``build/ivr/final/views``
and ``build/handoff`` still hold views of the earlier database, and the B0 record files for the
read-back (``changes.txt``, ``equivalence.txt``) were taken from ``build/handoff_b0`` as they
were, since the read-back only requires them. ``make checks-selftest`` still runs the LEF case
alone. The long port nets of the progress inputs were left as they are, and the views give them
to the SoC as pin capacitance.
