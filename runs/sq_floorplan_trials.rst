Floorplan trials of the square derivative
=========================================

Each trial ran the flow from the floorplan to ``detail_place`` in the derivative's slot, then a
global route of the saved placement (``make congestion_map_sq``, which also draws the map) and the
placed timing at SS with an ideal clock, by path class (``flow/path_ends.tcl`` with a 44 ps bound,
sorted by ``scripts/path_classes.py``). A trial's changes stood in a settings folder added after
``flow/settings_sq``. The maps show, in bins of 2.28 um, the highest share of the adjusted tracks
that a signal layer uses as ``scripts/congestion_map.py`` counts them, from blue to red at the full
share, with the macros grey and each edge that the router reported over capacity ringed in
magenta. The script counts a gcell as used by every segment that passes it and ignores the power
straps, so its share reaches 1.25 where the router reports no overflow. Trial 1 ran on 2668388 and
trials 2 to 6 on d435f6e with the trial's folder.

============  ==============================================================================
trial         change against the one before
============  ==============================================================================
1             the plan's start: luma block flush with the west and north edges, chroma pair
              east of it, current-view banks 22 um from the east edge and 8 um up, the pins on
              the plan's spans; synthesis as A0's
2             current-view banks 10 um from the east edge and 4 um up
3             trial 1's floorplan; synthesis with the flops at x2 and up (runs/sq_synthesis.rst)
4             trial 3 with ``rtl_sq/ivr_resid_banks.sv``, a copy of the bank select for each
              byte lane of the cost unit
5             trial 4 with a placement density of 0.55 against 0.60
6             trial 4 with 5 um between the current-view and the command pins on the east edge
              (``cur_*`` 12 to 92 um, ``cmd_*`` 97 to 177 um)
============  ==============================================================================

Global route
------------

=====  ============================  ==========  =============================
trial  edges over capacity by layer  wire (um)   map
=====  ============================  ==========  =============================
1      M2 9, M4 12                   613,795     ``sq_floorplan_trials/trial1.png``
2      M2 1, M4 1, M6 1              606,993     ``sq_floorplan_trials/trial2.png``
3      none                          602,349     ``sq_floorplan_trials/trial3.png``
4      none                          593,240     ``sq_floorplan_trials/trial4.png``
5      M3 2                          609,824     ``sq_floorplan_trials/trial5.png``
6      M5 1, M7 1                    599,762     ``sq_floorplan_trials/trial6.png``
=====  ============================  ==========  =============================

In trial 1 every edge over capacity lay at the east edge between 92 and 105 um, where the lowest
command pins meet the highest current-view pins. The report named ``cmd_data`` bits, their port
registers' nets and the scan enable tree. The command queue was placed at 71 to 109 um (10th to
90th percentile of its cells), at the south end of its pins, and the store logic between the banks
and the east pins held few cells, so the map showed the east strip dark and its north end red.
Trial 2 moved the banks 12 um east and 4 um down and left 3 edges, but spread the sequencer's fetch
unit over 54 to 146 um in x. Trials 3 and 4 routed with no edge over capacity. Their maps keep a
warm patch at the east edge at 93 to 96 um and in the sequencer's corner, and the chroma rotate's
strip below the chroma pair and the west end of the luma rotate band are the next hottest places.

Placed timing
-------------

=====  =========  ==========  =======  ==========  ============
trial  WNS (ps)   TNS (ns)    failing  cell area   instances
=====  =========  ==========  =======  ==========  ============
1      -229.4     -12.98      370      9,705.5     65,473
2      -224.7     -20.33      507      9,690.1     65,394
3      -300.9     -10.86      241      9,716.6     63,649
4      -132.7     -7.09       240      9,693.3     62,954
5      -152.7     -17.61      477      9,714.9     63,230
6      -143.0     -7.62       293      9,705.0     63,103
=====  =========  ==========  =======  ==========  ============

Trial 1 by class:

.. code-block:: text

   class                       failing  TNS ps   worst ps  worst path
   SAD and cost                     44  -3980.5   -229.4  u_resid.u_banks.select_2[0] -> u_resid.u_cost.residual[6][7]
   fetch and cache write           118  -3926.4   -107.5  u_seq.u_fetch.capture_id[1] -> u_cache.luma_addr[59]
   command and handshake            36  -1318.1    -94.0  u_seq.u_lines.walk_picture[0] -> u_seq.u_cmd.alloc_tile[2]
   progress compare and grant      109  -3185.0    -83.9  u_seq.u_lines.walk_picture[0] -> u_seq.u_lines.state[18][0]
   clock-gate enables               28   -297.0    -33.5  u_seq.u_lines.walk_picture[0] -> clockgate
   interpolator                     20   -196.4    -26.2  u_interp.g_column[7].u_filter.g_saved[2].vector[1] -> u_interp.g_pair[3].vertical[1][13]
   port paths                        6    -65.4    -23.0  u_seq.u_fetch.m_axi_araddr[36] -> m_axi_araddr[36]
   other                             9    -11.1     -2.9  u_seq.luma_y_limit[1] -> u_seq.u_read.u_luma.row_slot_low[1]

The worst path ran from the bank select through nine buffers of its tree (475 ps to the select's
AND-OR) and then through a chain of full adders with a slew buffer after five of them. Trial 2
made the interpolator's path into the store (``u_interp.pred_plane[1]`` to
``u_resid.u_store.entry_data[0][19]``, -102.2 ps) and the read cycle (-99.3 ps) fail as well, so
the banks stayed where the plan put them. Trial 3 cut the buffers on flop outputs but the select
tree grew to 535 ps (15 buffers) and the path to -300.9 ps, which called for the RTL change of
trial 4. Trial 4 by class:

.. code-block:: text

   class                       failing  TNS ps   worst ps  worst path
   fetch and cache write            60  -2793.4   -132.7  u_seq.u_fetch.line_row[7] -> u_seq.u_fetch.luma_product[24]
   progress compare and grant       76  -1734.9   -122.8  u_seq.u_lines.state[27][1] -> u_seq.u_fetch.line_column[5]
   SAD and cost                     14   -454.4   -122.6  u_resid.u_banks.g_bank[0].u_sram.u_ram/rd_out[120] -> u_resid.u_cost.residual[7][7]
   command and handshake            30   -725.4    -64.1  u_seq.u_cmd.alloc_tile[1] -> u_seq.u_cmd.u_alloc_job.x_a[12]
   other                            17   -647.9    -60.0  u_seq.luma_y_limit[1] -> u_seq.u_read.u_luma.row_slot_high[0]
   read cycle                       20   -440.5    -48.8  u_xbar.luma_rotate_1[5] -> u_xbar.lwin_data[67]
   clock-gate enables               13   -180.8    -27.1  u_seq.u_read.u_luma.lookup_line_row[1] -> clockgate
   interpolator                     10   -111.1    -20.4  u_interp.g_column[5].u_filter.g_saved[0].vector[1] -> u_interp.g_pair[0].vertical[5][12]
   port paths                        0      0.0      7.1  cur_tvalid -> u_resid.u_store.entry_data[0][33]

The current-view input paths (E10) have 7.1 ps to spare at placement with an ideal clock, since
the store's port registers stand beside their pins and its logic between them and the banks. A
lower placement density (trial 5) spread the sequencer and the command queue and doubled TNS, and
a gap between the east interfaces (trial 6) moved the overflow to M5 and M7 and put the core reset
synchronizer 143 ps short of ``cur_tready``. Neither was kept.

Decision
--------

Trial 4 is the derivative's floorplan, with no edge over capacity and the worst placed path at
-132.7 ps. It went on to the tree and detailed routing, which the repair on the global routes
brought to +10.8 ps (runs/sq_closure.rst). Its map is ``doc/congestion_sq.png``.

Not tried: other macro orders along the north edge. With the chroma pair west of the luma block,
the lower luma row would stand over the current-view banks (its halo at 84.8 um against their top
at 94 um), so the banks would have to leave the southeast corner and the store's logic its pins.
