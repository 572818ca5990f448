Design review
=============

The plan of ``ivr`` was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it,
recomputed its budgets and reported each fault with the case that shows it. Every fix below is
part of the design and of the Specification.

The last column names what covers each case in the built design. Testbench runs are named by
their ``+test`` plusarg, checks and flow steps by their make target, and measured figures by
the run of the project's run table that gave them. A cover that does not exist yet is marked
planned.

First review
------------

Ordinary operation
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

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
     - Testbench run ``workload`` measures 768.00 cycles a tile-candidate (FIGURE
       tile_cycles). ``make refmodel`` requires the strip schedule model to fail with margin
       rows read in line. Runs ``workload``, ``edges``, ``spread`` and ``stalls`` check
       chroma windows at random start offsets, line crossings included, against the
       reference model.
   * - O2. The last tile row of a 2160-line picture reads down to row 2179, in CTU row 34,
       which is never reported, so that tile row hangs. Tile column 0 reads x = -3 to -1
       from the end of the row above, where H.265 repeats x = 0.
     - serious
     - Line coordinates are clamped to the picture before the tag lookup and the progress
       compare. An edge select after the rotate repeats the edge sample, and rows outside
       the picture repeat through the clamped line row.
     - Testbench run ``edges``: tiles at every edge and corner of 328x200, 4096x4032, 72x64
       and 64x64 pictures, with disparities that point out of the picture, match the
       reference model, and the last tile row of each picture completes.
   * - O3. Candidates at dx = 0 and dx = +62 need four line columns of ten rows, 40 lines of
       32, and one candidate alone holds 30. Residency by tile then deadlocks or refetches.
     - serious
     - Lines are kept by line column and freed after the last strip that reads them, and the
       candidates run strip position by strip position. The sustained spread is 58 pixels
       with equal integer vertical offsets. Outside it the block refetches but never stops.
     - ``make model`` (line states, no deadlock). Testbench run ``workload`` fails if a line
       is fetched twice within the 58-pixel spread. Run ``spread`` completes and matches
       with candidates up to 340 pixels apart.
   * - O4. A fixed-priority pick grants one fetch a cycle, so the 3 to 24 fetches that one
       report releases are granted in cycles 2 to 25 instead of within 2.
     - serious
     - Every matching line sets its grant bit in the compare cycle, all in parallel. The pick
       moves to AR issue.
     - The grant assertion of the sequencer, active in every testbench run. At the ports
       every run fails a read that starts before a report has granted it, and run
       ``progress`` requires the first read within 10 cycles of a releasing report.
   * - O5. The kit's macro model ORs a write into the old word. A slot holding 0x5A and
       refilled with 0x21 reads 0x7B, so refilled lines and reused current-view buffers go
       wrong.
     - serious
     - The project has its own model of each macro, which overwrites and reads unknown when
       the macro is not enabled, for RTL and netlist simulation.
     - Every testbench run uses the project's models, and runs ``workload`` and ``spread``
       refill slots with other lines and reuse both current-view buffers. ``make bench_sram``
       writes 0x5A and then 0x21 to one address of each macro model and reads 0x21 back, in
       both simulators.
   * - O6. With 32x32 CTUs a 2160-line picture has 68 CTU rows, which a six-bit count cannot
       hold.
     - minor
     - CTUs are 64x64, as the Interface states.
     - The Interface, section Picture geometry. Testbench run ``edges`` runs a 4096x4032
       picture of 63 CTU rows.

Limits, errors and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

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
     - ``make model`` (picture change, and ``lines_no_grant_ahead``, which must deadlock).
       Testbench run ``progress``: the report of picture 1 releases the last tile row of
       picture 0, a tile of picture 1 waits for the rows of picture 1, and tags wrap from 3
       to 0.
   * - L2. As O2, and reads below the plane base return DECERR with no error state that
       could report them.
     - serious
     - As O2, so no fetch leaves the plane. An error response sets the sticky AXI_ERROR bit
       and the tile completes.
     - Testbench run ``edges`` fails any read that is not a row of a line that a queued tile
       needs. Run ``errors`` sends error responses on lines inside the picture, and the
       tiles complete, match and set AXI_ERROR.
   * - L3. A core reset alone in mid-traffic. The NoC keeps an outstanding read's beats and
       returns them to a reused ID, a valid drops before its handshake, and two commands are
       accepted in the two edges before the synchronized reset.
     - serious
     - ``core_rst_n`` resets the four core interfaces at both ends, as AXI4 and AXI4-Stream
       require. The reset synchronizers assert at once and force the handshake outputs low
       from the instant of reset.
     - Testbench run ``core_reset``: six core resets in mid-fill, mid-stream and mid-command,
       with the command, current-view, residual and AXI partners reset alike and a command
       held through every second reset. The handshake outputs are checked low at the
       instant of reset, and no command may be taken before a configuration handshake.
       ``make model`` (``lines_partner_keeps_reads``, which must fail).
   * - L4. Flops behind clock gates get no edge during reset if a gate's enable powers up
       low, so ``res_tvalid`` is unknown or a stray beat leaves.
     - serious
     - The synchronized reset is ORed into every clock-gate enable, and the minimum reset
       length covers it.
     - ``make reset_check``: a four-state reset from unknown state on the RTL and on the
       synthesized netlist, with the handshakes low during reset and the control outputs
       known after it. ``make bench_sim`` runs every testbench run four-state from power-up.
   * - L5. A core reset alone loses the core's copy of the configuration while APB still
       reads the old values, and with ``core_clk`` stopped a second APB write hangs the bus.
     - serious
     - APB writes complete in ``apb_clk``. The core takes a full copy after each commit and
       after its own reset, and STATUS is a snapshot with a core-in-reset bit.
     - Testbench run ``core_reset``: APB reads and writes during a 400-cycle core reset,
       with CORE_IN_RESET at 1 and CONFIG_VALID at 0, and the committed set taken again
       after it. With ``core_clk`` stopped, the same run programs a set, writes COMMIT twice
       and reads back without a wait state, asserts a core reset that STATUS reports, and the
       core takes that set once the clock runs again. ``make bench_covers`` counts the APB
       transfers made with the clock stopped, on the RTL.
   * - L6. A designed SRAM clock offset sized at SS shrinks at FF.
     - minor
     - The offset was dropped (B2).
     - Hold at FF in the sign-off slack check, +12.1 ps on the routed A0 (run
       ``route_eco_ports``). Run ``cts_macro_clocks`` shows the macros balanced with their
       registers.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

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
     - The ECO's violation count and ``make eco_b0_count`` (run ``eco_b0``): on A0, 1 hold
       endpoint and 2 clock pins missed the B0 limits, and 16 of 86,026 cells changed
       (0.02%). ``make eco_count_fails`` shows the count rejecting too many changes.
   * - B2. A designed SRAM clock offset of 40 to 60 ps takes most of the 80 ps skew budget.
       It is needed neither for hold, which one or two buffers on each input meet at about
       2% of area, nor for the read cycle.
     - serious
     - The SRAM clock has no designed offset. The SRAM clock pins hang on the register tree,
       and their hold is met with delay buffers.
     - ``make clock_check``: skew 24.9, 20.2 and 18.0 ps at SS, TT and FF. ``make
       cell_check``: hold buffers 1.61% of the cell area (run ``route_eco_ports``).
   * - B3. From the southwest corner the farthest sinks are about 355 um of wire away, about
       475 ps with RVT and 380 ps with LVT clock cells, over the 350 ps limit.
     - serious
     - The latency budget is 90 ps for the port buffer and trunk and 220 ps for the tree,
       with 40 ps of margin. The clock cells are SLVT, and the clock wire is estimated on M5.
     - ``make clock_check``: insertion delay 234.6 ps at SS with extracted parasitics, the
       trunk 61 ps and the tree 148 to 173 ps (run ``route_eco_ports``).
   * - B4. A single row of ten banks puts the outer luma banks 135 to 165 um from the
       crossbar, over the slew limit without buffers.
     - minor
     - The luma banks stand in two facing rows around the rotate band, and the chroma banks
       beside them with their own rotate.
     - Placed timing (``make detail_place``): luma read +114 ps and chroma read +132 ps with
       ideal clocks (run ``place_outline``). The sign-off slack check passes on the routed
       A0, worst path outside the read cycle (run ``route_eco_ports``).
   * - B5. 5,000 um2 of cells is too little for 52,000 instances. A realistic 6,300 um2
       gives about 241 x 151 um.
     - minor
     - The outline comes from the trial synthesis (8,253 um2 of cells) and is fixed at RTL
       freeze at 257.094 x 161.730 um.
     - ``make floorplan_check`` and ``make cell_check``: 51.9% at the floorplan (run
       ``place_outline``).
   * - B6. Adding 1.6 and 2.8 mW on top of the Liberty's own macro power counts the macros
       twice.
     - minor
     - Only what the Liberty lacks is added. The Liberty already gives about 3.2 mW for each
       macro at 1.125 GHz, more than either figure, so nothing is added.
     - The power check of the release run (``make signoff`` from a clean checkout of 557151a)
       gives 75.65 mW at TT on testbench run ``workload``, of which the macros take 41.33 mW,
       the Liberty's own figure with nothing added.
   * - B7. M6 and M8 are both horizontal, so an M8 and M9 mesh never meets the M5 and M6
       straps without M7.
     - minor
     - The grid has M7 straps.
     - The sign-off grid and IR checks of the release run pass: 0.377% on VDD and 0.383% on
       VSS against 2%, fed over the top straps with no bump map, so the figure is an estimate.

Second review
-------------

A second review of the plan found four further cases, all in the resets and the
configuration crossing.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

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
     - Testbench run ``core_reset``: the reports are held across a reset, and a tile of the
       next picture accepted after it waits until its picture is reported. In the same run a
       core reset meets lines of picture tag 3 waiting for their rows, and the tile taken
       after the reset reads nothing until the report covers it, which ``make bench_covers``
       confirms on the RTL. ``make model`` (core reset in mid-fill).
   * - After a core reset, commands were accepted before the configuration arrived and ran
       with none.
     - serious
     - ``cmd_ready`` stays low until the core holds a configuration.
     - Testbench run ``core_reset``: a command is held through every second reset, and none
       may be taken before a configuration handshake. Run ``apb_reset``: after a core reset
       with no committed set, no command is taken in 3,000 cycles.
   * - Copying the configuration after every APB write gave running tiles a half-written
       40-bit address, with the low word new and the high word old.
     - serious
     - Software commits the configuration through a COMMIT register. The core applies the
       committed set only after it has finished all accepted tiles, and STATUS shows
       COMMIT_PENDING until the set is answered.
     - Testbench run ``commit``: writes after a COMMIT stay in the programmed set, two
       COMMITs 0 to 9 ``apb_clk`` cycles apart, a commit with the command queue full and the
       residual stream slow, and no command taken before the tiles queued ahead of the
       commit finish. Run ``commit_busy`` commits while the lines of a queued tile wait for
       progress and while the reads of a queued tile are outstanding with their beats held
       back. COMMIT_PENDING must stay 1 until those tiles finish and no read is outstanding,
       and the tiles after the commit read their lines again under the new set. The mutant
       that reports the lines idle too early still survives, because a line waits or fills
       only while its tile is in the command queue (run ``tb_mutant_93``). ``make
       formal_lines_idle`` and ``make formal_lines_idle_c0`` prove that invariant on the
       sequencers of A0 and C0, so no test can catch the mutant there.
   * - The minimum core reset length left out the configuration handshake. A reset that
       ended while an old acknowledge was still in its synchronizer could take it for the
       answer to a new request.
     - serious
     - The acknowledge synchronizer carries no reset, and the core raises a request only when
       it sees the acknowledge low. The minimum of 16 core cycles covers the synchronizer.
     - Testbench run ``reset_sweep``: core, APB and both resets of minimum length at every
       core cycle from 0 to 35 after a COMMIT and at every second cycle after a core reset,
       162 steps, each followed by a commit and a tile. Run ``reset_commit``: a second
       minimum-length core reset at 45 offsets into the handshake that follows a core reset,
       with a command waiting and a COMMIT of another set landing within two cycles after
       ``core_rst_n`` rises, and the core must take that set. At the minimum length the old
       acknowledge has left its synchronizer before a request can rise, so the runs pass
       without the acknowledge-low condition too (run ``tb_ack_low_rule``).

Review of release 1.2
---------------------

Release 1.2 places spare cells in the base layers of A0 and uses them for the C0 stepping, a
change in metal alone on the base layers of B0 that adds COMMAND_ERROR and a new ID. One
reviewer who had no part in the change read the requirements, the plan and the built design's
documents and RTL, and worked cases through the release. Every fix below is part of the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - case
     - severity
     - resolution
     - covered by
   * - C1. ``apb_prdata`` comes from the read multiplexer without a register. An ECO that
       copies only the cones of the new registers leaves ID at 0x49565201 and STATUS bit 6
       at 0 after a layer-3 command, and equivalence fails on ``apb_prdata[0]``, ``[1]`` and
       ``[6]``.
     - serious
     - The ECO takes every register cone and every output cone in which the B0 netlist and
       the resynthesized patched RTL differ.
     - The ``equiv`` check of ``signoff run signoff/ivr_c0.toml``: the C0 netlist against the
       patched RTL, resynthesized with the A0 script. The C0 testbench reads ID and STATUS
       on the patched RTL and on the C0 netlist.
   * - C2. The released testbench fails on C0. Its random tiles draw layer 3 (a set of four
       commands holds one with a chance of 68%), its STATUS read fails on any of bits 31 to
       6, and six checks expect ID 0x49565201.
     - serious
     - The C0 testbench patch first changes the expectations (the ID of the revision, bit 6
       in the STATUS model, bits 31 to 7 unused) and then adds runs for the new bit.
     - The C0 testbench, the released one with ``eco/c0/tb.patch`` and the runs listed in
       ``eco/c0/bench_runs`` (run ``bench_c0``), in the ``bench``, ``gatesim`` and
       ``mutants`` checks of ``ivr_c0``. ``make refmodel`` checks the reference model's ID
       and STATUS of each stepping, with a layer-3 command setting bit 6 in C0 alone.
   * - C3. The A0 synthesis maps to AO21, AO32, AO332 and XOR2, which no spare supplies, and
       a cluster with only tie-low cells cannot hold a gate input at 1.
     - serious
     - The changed cones are mapped a second time onto the spare kinds alone, every other
       cell dont_use, at the spares' threshold voltage. Every cluster has a tie-high cell.
     - Run ``eco_c0``: every gate of the patch sits on a spare cell. The ``frozen`` check of
       ``ivr_c0`` with ``base_layers`` holds the base masks to B0, so no instance is added,
       removed, moved or resized.
   * - C4. Joining a new synchronizer stage to the nearest chain either steps from an
       ``apb_clk`` flop into a ``core_clk`` flop, about 95 ps short of shift hold at FF with
       10 ps uncertainty, or gives the first stage a second load, which the crossing rules
       forbid.
     - serious
     - The synchronizer stages stay out of the chains. Only the sticky flop may join a
       ``core_clk`` segment.
     - The ``crossings`` check of ``ivr_c0``. ``make scan_check_c0`` shifts through the
       chains of C0 and names each flop left out of them, with the reason.
   * - C5. Registering the command fields first takes 15 more flops and, under the synthesis
       rule for groups of eight or more bits, a clock gate. No spare supplies a clock gate,
       and a new one changes the frozen clock tree.
     - serious
     - The fields are compared straight from ``cmd_data`` into the sticky flop, about ten
       gate levels in the 525 ps left after the 311 ps input delay, the uncertainty and the
       flop's setup.
     - Run ``eco_c0``: C0 setup at SS on the command input path into
       ``u_seq.command_error``.
   * - C6. The router also moves neighbouring wires and the clock trunks, so rerouting only
       the touched nets does not hold by itself, and M6 and M7 may join the changed masks.
     - minor
     - The touched nets are routed in a scratch layout in which every other net is special
       wiring, and only their wiring is spliced back; the mask list states what changed in fact.
     - ``make handoff_c0_check``: every net of B0 that C0 does not route again is compared
       line for line (``checks/held_nets.py``), and the list of changed masks comes from a
       layer by layer comparison of the B0 and C0 GDS.
   * - C7. The scan stitch stops at an SDFH with a tied clock, and the plan placed the
       spares before the stitch.
     - minor
     - The spares are placed after the chains are stitched.
     - Run ``spare_cells``: the A0 flow with spares. ``make scan_check`` shifts through
       every chain of that A0.

The reviewer also worked these through and found them sound:

* a set of COMMAND_ERROR cannot meet its clear, because a tile takes at least 768 cycles and
  the core takes a new configuration only when it is idle,
* the picture-size comparisons at W = 1000 and H = 4032,
* the reset and snapshot rules of the new bit,
* the APB read timing, about 973 ps with one more OR level in the read multiplexer,
* the cell, area and power budgets with about 1,000 spare cells, and 82 to 90 clusters at a
  20 um pitch within 1.5% of the cell area,
* rewiring in V1 and above, and the room in clock transition for a new sink.

Review of release 1.3
---------------------

Release 1.3 adds a grade of the block for the SoC's 1.25 GHz bin: the function of C0 with
``core_clk`` at 800 ps, in the outline and pins of A0, built as a new design on all layers and
signed off on the B0 limits with no ECO (level ``ivr_1g25``). One reviewer who had no part in the
change read the requirements, the plan, the grade's limits and the released design's documents,
run records and locked testbench, and worked cases through the grade. Every fix below is part of
the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - case
     - severity
     - resolution
     - covered by
   * - D1. A command register at the pins holds a command that the queue does not yet hold. A
       command accepted at the last edge at which ``cmd_ready`` is 1 makes ``core_idle`` fall two
       cycles after that edge, too late for the two-cycle wait, so the configuration request
       rises. The copy then invalidates the cache under that tile, which runs with a mixed
       configuration. Every COMMIT
       of the released testbench waits until no command is offered, so no run meets the case.
     - serious
     - ``core_idle`` and BUSY count the valid bit of the pin register. An assertion in the RTL
       holds that no command is in the pin register or in the queue when the configuration
       request rises.
     - The assertion in the configuration core, active in every testbench run of the grade;
       ``make commit_window``, which offers a command at each core edge from 4 before to 12 after
       a COMMIT and judges each tile by its reads and residuals, and ``make commit_window_fails``,
       in which it fails on a copy without the valid bit in ``core_idle``
   * - D2. An early clock of up to 60 ps at the macros adds to the tree's spread of about 40 ps,
       so skew reaches about 100 ps against 80 ps. A skew group of the macros alone would only
       stop counting them. Delaying the registers instead raises the insertion delay from
       304.6 ps to about 365 ps, over the 350 ps limit.
     - serious
     - No designed clock offset. The read data is registered at the band before the rotate, so
       the cache hit takes 4 cycles, and skew counts every ``core_clk`` sink.
     - Placed timing of the read cycle (run record "The grade's RTL, class by class, at
       placement"), the grade's sign-off slack and clocks, and ``make clock_check_1g25``
   * - D3. The worst path of release 1.1, ``u_regs.u_apb.transfer[43]`` to ``scan_out[0]`` in
       ``func``, has the crossing bound less the output delay, 800 - 440 ps where it had
       888 - 489 ps. It misses by about 17 ps, and no change of the RTL helps a register that
       drives a pin.
     - serious
     - The last flop of each chain is placed beside its ``scan_out`` pin and the first beside its
       ``scan_in`` pin. Chain 0 ends on an ``apb_clk`` flop at its pin.
     - Sign-off setup of the scan ports in ``func`` for ``ivr_1g25``, and the floorplan check of
       the chain ends (``make floorplan_check_1g25``, with a bad input 31.8 um away)
   * - D4. The grade was to be built with the flow settings of A0 and no ECO. A0's repairs aim at
       90 ps on data and its tree at 50 ps, and B0 met 80 and 50 ps only through the 543 cells
       that its ECO changed (two clock leaves of A0 at 50.6 and 50.4 ps).
     - serious
     - The grade's settings aim inside the B0 limits at every repair: data to about 72 ps, the
       tree to about 45 ps, hold to the 10 ps uncertainty and the flow's margin, with the scenes
       of the shift mode. The insertion-delay and area budgets are derived again.
     - The electrical and hold checks of the grade's sign-off
   * - D5. The plan put the miss at 800 ps at about 90 ps and the room of the read cycle at
       738 ps. From the 17.1 ps of release 1.2 the worst path misses by about 72 ps, and the read
       cycle has 725 to 732 ps after a scan flop's setup, which the top of its estimate of 650 to
       750 ps exceeds.
     - minor
     - The figures are corrected, and the band register is part of the plan, not a fallback.
     - The trial at placement (run record "Trial of the C0 RTL at 800 ps")
   * - D6. The first remedy for the interpolator was a copy of the vertical registers for each
       group of lanes, but each pair of lanes already has its own copy of the nine vertical
       results.
     - minor
     - The carry-save tree is cut again, and the lanes gain a cycle.
     - The trial at placement (run record "Trial of the C0 RTL at 800 ps"), which put 123 of
       the 147 failing interpolator endpoints in the column filters' second stage, and the
       placement after the cut (run record "The grade's RTL, class by class, at placement")

The reviewer also worked these through and found them sound:

* 902 million cycles a second for a 3840x2160 view at 144 fps with four candidates, 72% of
  1.25 GHz,
* the port budgets, which keep their shares of the period,
* the grade's limits against the plan (uncertainties, transitions, the 800 ps bound, the goals and
  the 40 ps for the port registers),
* 66.4 pJ a cycle for power, with the macros at about 45.7 mW at 1.25 GHz, and the macro power
  for IR scaled to the clock,
* the progress report to grant, which stays at 2 cycles,
* COMMAND_ERROR set a cycle later, which still follows the edge table of the Interface,
* the core reset of 16 cycles, which still covers the configuration handshake at 800 ps,
* the testbench's window of 10 cycles from a progress report to the read, which no change
  touches,
* an early clock at the macros, which would ease their hold.

Review of release 1.4
---------------------

Release 1.4 adds a derivative of the block for a second, lower-cost SoC: the function of C0 with
the clocks and port budgets of A0, in a square slot of 189.0 x 189.0 um with the interfaces on other
sides, built as a new design on all layers and signed off on the B0 limits with no ECO (level
``ivr_sq``). One reviewer who had no part in the change read the requirements, the plan, the locked
limits and the released design's documents, run records, floorplan scripts and floorplan check,
and worked cases through the derivative. Every fix below is part of the plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - case
     - severity
     - resolution
     - covered by
   * - E1. The 196 AXI and 27 progress pins stood in the east half of the north side. Clear of the
       12 um kept free at the corner that leaves 81 um, 0.36 um a pin against 0.72 and 0.63 um in
       A0, and 353 port nets, with the commands, would meet in the sequencer's corner.
     - serious
     - The north pins spread over the east 150 um of the side, about 0.62 um a pin, with the
       progress pins at the east end. The AXI read-data pins stand over the banks and reach their
       registers over the macros on M5 to M7, as in A0.
     - ``make floorplan_check_sq``: the north pins stand from 39.1 to 176.6 um at a mean pitch of
       0.619 um, within their spans. Global route of the kept floorplan has no edge over capacity
       (run record "Floorplan trials of the square derivative", and the map in the Specification).
   * - E2. A starting utilization of 60%, a die of about 34,750 um2, ends near 68% after the
       repairs. The first A0 outline, 241 x 151 um with a larger netlist, routed with 9 edges over
       capacity on M4 and M6 above the luma banks, and its least feasible placement density was
       the released 0.60. The derivative adds the repairs of the B0 limits and more crowded pins.
     - serious
     - The outline is the second SoC's slot, 189.0 x 189.0 um (35,721 um2, 14% under A0), about
       58% at the floorplan and 66% after the repairs. Each floorplan trial is judged first at
       global route, with the congestion map.
     - Global route of six floorplan trials, overflow by layer, before detailed routing
       (run record "Floorplan trials of the square derivative"). The kept trial has no edge over capacity, and sign-off
       reads 65.8% utilization on the routed layout.
   * - E3. The outline was sized to 60 +- 1% from A0's synthesis of the C0 RTL, while the
       derivative's synthesis maps with the 80 ps transition limit in view. About 600 um2 of
       buffers moved into synthesis would put every die of the locked band over 61%.
     - serious
     - The slot is fixed, and utilization at the floorplan is reported as a figure, not held to a
       band, so the synthesis settings move no limit.
     - ``make floorplan_check_sq`` reports 58.7% at the floorplan with no tolerance, and the
       die-area goal of the locked limits (35,711 to 35,731 um2) passes at 35,721 um2.
   * - E4. With the luma block against the west side from about 83 um up, scan pins spread over
       eighths of the side, as in A0, put the ends of chains 4, 6 and 7 beside banks L0 or L4, 7
       to 22 um from a free site against a reach of 5 um, and the floorplan check fails on the
       chain ends.
     - serious
     - All 98 west pins stand in the lower 80 um of the side, below the luma block, about 0.69 um
       a pin, and each chain takes the flops nearest its pins as its ends.
     - ``make floorplan_check_sq``: every chain end within 2.1 um of its pin, against 5 um.
   * - E5. The released floorplan script places the pins of each interface on A0's sides in its
       code and fixes A0's macro columns, and the floorplan check maps ``cmd_`` and ``cur_`` to the
       south and ``res_`` to the east, with a utilization tolerance of 3% and no check of the
       aspect. A derivative built from a settings folder alone gets A0's sides and passes the
       check.
     - serious
     - Pin sides and spans, macro places, channel settings and the check's side map, outline and
       utilization target are settings of each level, with A0's values as the defaults. A0, B0,
       C0 and the grade rebuild to the same DEFs.
     - ``make floorplan_check_sq_fails``, in which the check fails on the derivative with A0's
       sides (1,369 items, the first ``cmd_data[0]`` on the south edge), and the four released
       final DEFs rebuilt byte for byte (run record "Floorplan settings per level").
   * - E6. The sequencer was given about 45 um, but the luma block (about 91 x 100 um), the chroma
       pair (about 43 x 84 um) and their gaps take about 144 um of the 186.84 um core, which
       leaves about 40 um. The current-view block, about 64 um wide, stands partly under the
       chroma pair, which narrows the channel between them.
     - minor
     - The widths are derived from the macro places in the Specification, section The square
       derivative, and the places are set from the congestion map.
     - The congestion maps at global route (run record "Floorplan trials of the square derivative"): the strip below the
       chroma pair is among the warmest places, with no edge over capacity.
   * - E7. Reset synchronizers in the southwest would fix the core synchronizer at the corner,
       280 to 360 um of reset tree from ``m_axi_arvalid`` and ``m_axi_rready``, which have 373 ps
       once their output delay is counted. From that place A0 missed ``res_tvalid`` by 31 to
       66 ps.
     - minor
     - Each synchronizer is placed where its reset tree reaches the handshake outputs soonest, the
       core synchronizer in the east half among the five core handshake outputs.
     - ``make reset_paths_sq``: 6 paths within 888 ps, the worst 866.1 ps from ``core_rst_n`` to
       ``res_tvalid``.
   * - E8. The grade's repairs filled a luma channel to 28% against the 25% limit and needed a
       lower channel fill at placement.
     - minor
     - The derivative takes the grade's channel fill, 10% at placement.
     - ``make floorplan_check_sq``: each of the 6 pin channels under its 25% limit.
   * - E9. The check measures utilization before the scan swap, which adds about 820 um2.
     - minor
     - The figure is stated at the floorplan, before the swap.
     - ``make floorplan_check_sq`` states 58.7% at the floorplan, before the scan swap.
   * - E10. With the current-view pins on the east side beyond the current-view banks,
       ``cur_tvalid`` into the store, the worst path of release 1.0, would cross the banks.
     - minor
     - The store's logic stands between the east pins and its banks, about 22 um wide.
     - Setup of the current-view input paths: +7.1 ps at placement with an ideal clock
       (run record "Floorplan trials of the square derivative", trial 4) and +24.0 ps at sign-off, SS
       (run record "Closure of the square derivative").

The reviewer also worked these through and found them sound:

* the outline arithmetic and the die-area band of the first plan,
* the fit of the macros in a core of 184 um, less than the slot gives,
* the pin densities of the east and south sides,
* about 65,000 cells, 10,200 um2 and 68.4 mW against the goals (estimates),
* the IR margin from A0's 0.433% and the grade's 0.539%,
* the insertion delay and skew with shorter paths,
* about 90 spare clusters within 1.5% of the cell area,
* the 888 ps reset bound and ``scan_out[0]`` in ``func``,
* the port budgets and the B0 limits against the plan.

Review of the skewed cache banks
--------------------------------

After release 1.4 the bank of each pixel group in the base tile cache turns with the row within
the line, so that line fills stop waiting behind a strip that holds the same banks for its whole
turn. One reviewer who had no part in the change read the requirements, the changed
Specification and Interface and the RTL change of A0 and the grade, and worked cases through it
in simulation. No functional fault was found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - case
     - severity
     - resolution
     - covered by
   * - F1. A two-candidate tile frees its leftmost column 960 of its 1,536 cycles in, so up to
       480 beats must arrive in 576 cycles, 0.83 beats a cycle and about 0.9 at a read latency
       of 40. The Specification stated about 0.7.
     - minor
     - The Specification, section Throughput, states 0.83 and 0.9.
     - ``make spread_two``: 768.00 cycles a tile-candidate at both latencies, regions of nine
       and ten line rows, at every level.
   * - F2. The left edge sample, a fixed wire from bank 0 before, is now a select among four
       luma banks (two chroma banks) in the read cycle, which the Specification said gained
       nothing.
     - minor
     - The select runs beside the six-level rotate and is shallower than it. The Specification
       says so.
     - Setup at sign-off of every level on the changed RTL (run record "Sign-off of the mended
       RTL").
   * - F3. The RTL changed after release 1.4 with no layout or sign-off run since, so the freeze
       section and the C0 section no longer described it.
     - minor
     - Every level is laid out again and signed off. The Specification, section RTL freeze,
       lists the changes.
     - The clean ``make signoff`` of the mended RTL (run record "Sign-off of the mended RTL").
   * - F4. The Interface said a 78-cycle hold arises where rows repeat one line row; what
       repeats is one picture row, and only when the whole window lies outside the picture.
     - minor
     - The Interface, section AXI4 read master, says so.
     - The locked testbench's runs ``edges`` and ``progress`` read clamped windows at the picture
       edges; the 78-cycle bound itself is not measured.

The reviewer also ran these cases and found them sound: the fill bank of every luma and chroma
row, windows across two line columns at every offset from 0 to 58, clamped rows at the top and
bottom of the picture, right edges at widths 1,000, 1,256 and 1,304, interleaved read IDs with
gaps and back-pressure, four candidates at random offsets within the spread, the grade's 4-cycle
hit, and that a fill write and a strip read never meet on one bank. A scratch test of the edges
failed on three copies with a select of the change undone.
