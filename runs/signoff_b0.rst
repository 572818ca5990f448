Whole sign-off of B0
====================

``signoff run signoff/ivr_b0.toml -j 6`` at 02:28 on the B0 ECO (``make eco_b0``) of the A0 that
``make handoff`` built from the frozen RTL (becbad0), 32 minutes. The ECO found B0's violations on
the routed A0 and changed 199 of 86,651 standard cells: 150 added (53 hold buffers), 48 resized
(3 clock drivers), 1 moved (0.23%, limit 4%). Hold buffers take 1.63% of cell area (limit 10%).
Verdict lines of the report:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  crossings    7 of 7 items passed, 254 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  frozen       7 of 7 items passed, 260 s
   PASS  placement    4 of 4 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 357 s
   PASS  parasitics   3 of 3 items passed, 544 s
   PASS  electrical   13 of 13 items passed, 544 s
   PASS  slack        39 of 39 items passed, 546 s
   PASS  corners      11 of 11 items passed, 546 s
   PASS  macros       11 of 11 items passed, 552 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  bench        14 of 14 items passed, 724 s
   PASS  rtl          6 of 6 items passed, 853 s
   PASS  coverage     3 of 3 items passed, 912 s
   PASS  routing      5 of 5 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  constrained  19 of 19 items passed, 1290 s
   PASS  clocks       16 of 16 items passed, 1290 s
   PASS  exceptions   3 of 3 items passed, 1291 s
   PASS  sdc          23 of 23 items passed, 1291 s
   FAIL  gatesim      18 of 20 items passed, 1501 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  mutants      2 of 2 items passed, 1765 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ivr_b0 (not signed off): 28 passed; failed: gatesim, record; not applicable: antenna, rebuilt, levels, faults

gatesim fails for the same bench fault as the first A0 run (runs/signoff_a0.rst), since this run
read the bench before 7e08dfa. record fails because runs/signoff.csv has no row for ivr_b0 yet: the
run was not made with ``--record``. Both need a repeated whole run, which has not been made.

=====================================  ==========  ===========
figure                                 B0 limit    B0
=====================================  ==========  ===========
setup slack, SS                        >= 0        +22.1 ps
hold slack, 10 ps uncertainty, FF      >= 0        +3.2 ps
clock latency / skew                   350 / 80    226.3 / 17.1 ps
clock-pin slew at TT                   <= 50 ps    36.4 ps
cells changed by the ECO               <= 4%       0.23%
frozen (logic, pins, outline, tree)    unchanged   pass, 3 resized clock drivers excepted
=====================================  ==========  ===========

The worst hold end is ``scan_in[2]`` into a scan input at FF (+3.2 ps), which shift mode times too.

Second whole run
----------------

``signoff run signoff/ivr_b0.toml --record -j 8`` at 04:38 on the same B0 database, with the
committed bench of 346fc35 and B0's clock entries in their own limits file (3dc697d), 23 minutes.
Every check passed. gatesim and record failed only on their pending rows, under which nothing
failed any more:

.. code-block:: text

   FAIL  gatesim      20 of 21 items passed, 1331 s
           fail pending/*: nothing fails under the pending row ivr_b0:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ivr_b0:record: remove the row
   SIGNOFF FAIL ivr_b0 (not signed off): 28 passed; failed: gatesim, record; not applicable: antenna, rebuilt, levels, faults

The 80 ps data transition limit of B0 is held by the B0 SDC's ``set_max_transition``, which
the electrical check reads, and the 10 ps hold bound by the B0 limits file
(runs/signoff_b0_limits.rst).

The run wrote the ivr_b0 rows of runs/signoff.csv (setup +22.1 ps, hold +3.2 ps, 75.7 mW,
11,106 um2), and both rows were removed from the pending list.

=====================  =========================  ======================
check                  run of 02:28               run of 04:38
=====================  =========================  ======================
gatesim                fails (old bench)          passes on the runs
record                 no ivr_b0 row              row written
verdict                FAIL, 28 passed            FAIL on the two rows
=====================  =========================  ======================
