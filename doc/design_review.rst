Design review
=============

The plan of ``ivr`` was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported each fault with the case that shows it. Every fix below is
part of the plan and of the Specification.

The last column names what covers each case. Testbench runs are named by their ``+test``
plusarg, and flow checks by their make target. Whatever is marked planned is not yet built.

First review
------------

Ordinary operation
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - case
     - severity
     - resolution
     - covered by
   * - O1. With one rotate on one shared bus the block reads one window row a cycle, so the
       margin rows (7 luma, 3 chroma) cannot overlap the other plane's strip. A
       tile-candidate then takes 8 x 71 + 8 x 35 = 848 cycles instead of 768. A chroma window
       that runs into the next line also wraps at 32 bytes, not 64.
     - serious
     - The chroma banks have their own 256-bit bus, 32-to-1 rotate and window. Margin rows
       are read while the other plane's strip runs.
     - testbench run ``workload`` (FIGURE tile_cycles at most 768) and testbench run
       ``edges`` (chroma windows at every start offset, line crossings included), planned
   * - O2. The last tile row of a 2160-line picture reads down to row 2179, in CTU row 34,
       which is never reported, so that tile row hangs. Tile column 0 reads x = -3 to -1
       from the end of the row above, where H.265 repeats x = 0.
     - serious
     - Line coordinates are clamped to the picture before the tag lookup and the progress
       compare. An edge select after the rotate repeats the edge sample, and rows outside
       the picture repeat through the clamped line row.
     - testbench run ``edges`` (tiles at every edge and corner against the reference model,
       last tile row completes), planned
   * - O3. Candidates at dx = 0 and dx = +62 need four line columns of ten rows, 40 lines of
       32, and one candidate alone holds 30. Residency by tile then deadlocks or refetches.
     - serious
     - Lines are kept by line column and freed after the last strip that reads them, and the
       candidates run strip position by strip position. The sustained spread is 58 pixels
       with equal integer vertical offsets. Outside it the block refetches but never stops.
     - ``make model`` (line states), testbench run ``workload`` and testbench run ``spread``
       (beyond the spread, completes), planned
   * - O4. A fixed-priority pick grants one fetch a cycle, so the 3 to 24 fetches that one
       report releases are granted in cycles 2 to 25 instead of within 2.
     - serious
     - Every matching line sets its grant bit in the compare cycle, all in parallel. The pick
       moves to AR issue.
     - an assertion in the sequencer, active in every testbench run, and testbench run
       ``progress`` (no read before its grant, at the ports), planned
   * - O5. The kit's macro model ORs a write into the old word. A slot holding 0x5A and
       refilled with 0x21 reads 0x7B, so refilled lines and reused current-view buffers go
       wrong.
     - serious
     - The project has its own model of each macro, which overwrites and reads unknown when
       the macro is not enabled, for RTL and netlist simulation.
     - the macro model testbench (writes one address twice and reads it back), built, and
       testbench run ``workload`` (every slot rewritten with other data), planned
   * - O6. With 32x32 CTUs a 2160-line picture has 68 CTU rows, which a six-bit count cannot
       hold.
     - minor
     - CTUs are 64x64, as the Interface states.
     - the Interface, section Picture geometry

Limits, errors and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - case
     - severity
     - resolution
     - covered by
   * - L1. Without a picture tag, a report of picture N+1 with a count of 1 arrives before
       the late fetches of row 33 of picture N and never releases them, and the first fetch
       of N+1 is granted against the final count of N.
     - serious
     - Commands and reports carry a two-bit picture tag. A line is granted when the tags
       match and the count covers its row, or when the report is one picture ahead. The
       dependent view stays within one picture of the base.
     - ``make model`` (picture change), testbench run ``progress`` (the next picture's report
       overtakes the last tile row), planned
   * - L2. As O2, and reads below the plane base return DECERR with no error state that
       could report them.
     - serious
     - As O2, so no fetch leaves the plane. An error response sets the sticky AXI_ERROR bit
       and the tile completes.
     - testbench run ``edges`` and testbench run ``errors`` (error response on a line inside
       the picture), planned
   * - L3. A core reset alone in mid-traffic. The NoC keeps an outstanding read's beats and
       returns them to a reused ID, a valid drops before its handshake, and two commands are
       accepted in the two edges before the synchronized reset.
     - serious
     - ``core_rst_n`` resets the four core interfaces at both ends, as AXI4 and AXI4-Stream
       require. The reset synchronizers assert at once and force the handshake outputs low
       from the instant of reset.
     - testbench run ``core_reset`` (mid-fill, mid-stream and mid-command with the partners
       reset alike, and an access in the first cycle after), planned
   * - L4. Flops behind clock gates get no edge during reset if a gate's enable powers up
       low, so ``res_tvalid`` is unknown or a stray beat leaves.
     - serious
     - The synchronized reset is ORed into every clock-gate enable, and the minimum reset
       length covers it.
     - the four-state reset simulation (``make reset_check``) and the gate-level runs from
       random starts in ``make signoff``, planned
   * - L5. A core reset alone loses the core's copy of the configuration while APB still
       reads the old values, and with ``core_clk`` stopped a second APB write hangs the bus.
     - serious
     - APB writes complete in ``apb_clk``. The core takes a full copy after each commit and
       after its own reset, and STATUS is a snapshot with a core-in-reset bit.
     - testbench run ``core_reset`` (APB access during and after the reset, configuration
       intact) and testbench run ``config``, planned
   * - L6. A designed SRAM clock offset sized at SS shrinks at FF.
     - minor
     - The offset was dropped (B2).
     - hold at FF in ``make signoff``, planned

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - case
     - severity
     - resolution
     - covered by
   * - B1. 4% of 52,000 is 2,080 changes. A base closed with no margin leaves every repaired
       hold endpoint (an estimated 1,650 to 2,400) and every net between 80 and 100 ps to the
       ECO.
     - serious
     - A0 works to hold and slew margins derived from its own risks (Specification, section
       Implementation margins of A0). The ECO counts the B0 violations on the routed A0
       before it changes anything.
     - the ECO run record, with the violation count before and the change count after
       (``make eco_check``), planned
   * - B2. A designed SRAM clock offset of 40 to 60 ps takes most of the 80 ps skew budget.
       It is needed neither for hold, which one or two buffers on each input meet at about
       2% of area, nor for the read cycle.
     - serious
     - The SRAM clock has no designed offset. The SRAM clock pins hang on the register tree,
       and their hold is met with delay buffers.
     - skew at every corner (``make clock_check``) and hold-buffer area
       (``make cell_check``), planned
   * - B3. From the southwest corner the farthest sinks are about 355 um of wire away, about
       475 ps with RVT and 380 ps with LVT clock cells, over the 350 ps limit.
     - serious
     - The latency budget is 90 ps for the port buffer and trunk and 220 ps for the tree,
       with 40 ps of margin. The clock cells are SLVT, and the clock wire is on M5 and M6.
     - insertion delay after the tree and after routing (``make clock_check``), planned
   * - B4. A single row of ten banks puts the outer luma banks 135 to 165 um from the
       crossbar, over the slew limit without buffers.
     - minor
     - The luma banks stand in two facing rows around the rotate band, and the chroma banks
       beside them with their own rotate.
     - timing of the read cycle after placement (``make place``), planned
   * - B5. 5,000 um2 of cells is too little for 52,000 instances. A realistic 6,300 um2
       gives about 241 x 151 um.
     - minor
     - The estimate was raised. The outline comes from the trial synthesis and is fixed at
       RTL freeze.
     - utilization at the floorplan (``make floorplan_check``), planned
   * - B6. Adding 1.6 and 2.8 mW on top of the Liberty's own macro power counts the macros
       twice.
     - minor
     - Only what the Liberty lacks is added. The Liberty already gives about 3.2 mW for each
       macro at 1.125 GHz, more than either figure, so nothing is added.
     - power and IR checks in ``make signoff``, whose power report gives each macro's
       total, planned
   * - B7. M6 and M8 are both horizontal, so an M8 and M9 mesh never meets the M5 and M6
       straps without M7.
     - minor
     - The grid has M7 straps.
     - grid and IR checks in ``make signoff``, planned

Second review
-------------

A second review of the plan found four further cases, all in the resets and the
configuration crossing.

.. list-table::
   :header-rows: 1
   :widths: 34 9 32 25

   * - case
     - severity
     - resolution
     - covered by
   * - A core reset alone lost the progress state. With reports as events, lines waiting
       after the reset hung until the next report, and a cleared tag of 0 looked one picture
       ahead of waiting lines of tag 3 and granted them falsely.
     - serious
     - The progress ports are levels held by their sources. Each layer has a sampled valid
       bit, cleared by reset, that blocks grants until a valid report has been registered.
     - testbench run ``core_reset`` (reset with lines of tag 3 waiting) and ``make model``
       (core reset in mid-fill), planned
   * - After a core reset, commands were accepted before the configuration arrived and ran
       with none.
     - serious
     - ``cmd_ready`` stays low until the core holds a configuration.
     - testbench run ``core_reset`` (command offered in the first cycle after the reset),
       planned
   * - Copying the configuration after every APB write gave running tiles a half-written
       40-bit address, with the low word new and the high word old.
     - serious
     - Software commits the configuration through a COMMIT register. The core applies the committed set only after it has
       finished all accepted tiles, and STATUS shows COMMIT_PENDING until the set is
       answered.
     - testbench run ``config`` (writes and COMMIT during traffic, and during a copy),
       planned
   * - The minimum core reset length left out the configuration handshake. A reset that
       ended while an old acknowledge was still in its synchronizer could take it for the
       answer to a new request.
     - serious
     - The acknowledge synchronizer carries no reset, and the core raises a request only when
       it sees the acknowledge low. The minimum of 16 core cycles covers the synchronizer.
     - testbench run ``resets`` (core reset of 16 cycles in every phase of the handshake),
       planned
