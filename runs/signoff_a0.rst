Whole sign-off of A0
====================

First run
---------

``signoff run signoff/ivr.toml -j 6 --record`` on the layout that ``make handoff`` built from the
frozen RTL (becbad0) at commit 6991859, 29 minutes. Verdict lines of the report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  crossings    7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  bench        14 of 14 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  grid         7 of 7 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 439 s
   PASS  rtl          6 of 6 items passed, 440 s
   PASS  parasitics   3 of 3 items passed, 493 s
   PASS  electrical   13 of 13 items passed, 494 s
   PASS  slack        39 of 39 items passed, 496 s
   PASS  corners      11 of 11 items passed, 496 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  macros       11 of 11 items passed, 1119 s
   PASS  constrained  19 of 19 items passed, 1239 s
   PASS  exceptions   3 of 3 items passed, 1239 s
   PASS  clocks       16 of 16 items passed, 1239 s
   PASS  sdc          23 of 23 items passed, 1239 s
   PASS  routing      5 of 5 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 1669 s
   FAIL  gatesim      18 of 20 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1749 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ivr (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the gate-level run of ``test=errors`` on the synthesized and the final netlist
from random starts (all ones passed)::

   ERROR 21083.837 ns errors: STATUS 00000024: bit 4 should be 1 after an error response

The gate simulation reseeds the bench's random numbers. The step that requests one error response
added a random tile whose lines were already resident from the tiles before it, so no read was made,
no error response was sent and AXI_ERROR rightly stayed 0. The RTL sets the bit on every accepted
beat whose response is not OKAY. The bench now commits before that step, which drops every line, and
fails if no error response was sent (7e08dfa). Built with random starts
(``--x-initial unique``, ``+verilator+rand+reset+2``), every run passed at seeds 1 to 3 and
``test=errors`` at seeds 1 to 6.

Figures of the run (runs/signoff.csv): setup slack +23.6 ps, hold slack +7.7 ps, clock latency
225.8 ps and skew 15.4 ps by sign-off, port registers within 8.4 ps of the mean, static drop 0.38%
(estimate), power 75.6 mW, 86,651 placed cells, 11,094.5 um2 of cells, no router violation.

Second run
----------

The same command with the corrected bench, 03:00 to 03:28. Every gate-level run passed from random
starts and from all ones; gatesim failed only because the pending row for it no longer covered a
failure. The row was removed. The bench gained two further checks (346fc35) during the run, so the
run is repeated on the committed bench.

.. code-block:: text

   FAIL  gatesim      20 of 21 items passed, 1336 s
           fail pending/*: nothing fails under the pending row ivr:gatesim: remove the row
   SIGNOFF FAIL ivr (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Third run
---------

The same command on the committed bench (346fc35), 03:30 to 03:56, recorded in runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  bench        14 of 14 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  grid         7 of 7 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  crossings    7 of 7 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 368 s
   PASS  slack        39 of 39 items passed, 371 s
   PASS  corners      11 of 11 items passed, 371 s
   PASS  rtl          6 of 6 items passed, 539 s
   PASS  macros       11 of 11 items passed, 640 s
   PASS  power        4 of 4 items passed, 649 s
   PASS  ir           2 of 2 items passed, 1068 s
   PASS  routing      5 of 5 items passed, 1085 s
   PASS  gatesim      20 of 20 items passed, 1086 s
   PASS  exceptions   3 of 3 items passed, 1122 s
   PASS  constrained  19 of 19 items passed, 1123 s
   PASS  clocks       16 of 16 items passed, 1123 s
   PASS  sdc          23 of 23 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  mutants      2 of 2 items passed, 1266 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ivr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
