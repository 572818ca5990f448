# timing corners of the repair
set repair_corners {SS FF}

# repair margins: setup and hold in ps, slew and capacitance in percent of the limits
# Sign-off read the spare-cell build's worst path 11.5 ps below the routed repair, which stops at
# 0 ps, so the routed repairs aim 15 ps early (runs/spare_cells.rst).
set setup_margin 15
set hold_margin 10
set slew_margin 10
set capacitance_margin 0
# inverter pairs with this much setup slack in ps become one buffer
set pair_merge_slack 0
# With 1, setup repair changes only the cells of failing paths. Otherwise it sizes every cell
# together, most of them on paths that meet.
set setup_repair_failing_only 0
# Hold is repaired by branch in place of the plain repair where delay cells are named, smallest
# first, keeping this much setup slack in ps on a delayed branch. A load that the delay cells drive
# slower than the slew in ps gets the drive cell.
set hold_branch_cells {}
set hold_branch_reserve 40
set hold_branch_drive_cell BUFx2_ASAP7_75t_R
set hold_branch_max_slew 90

# clock trunk, as the tree stage named and ruled it
set trunk_rule clock_trunk
set trunk_layers M6-M7

# fill every row around the taps
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# extraction
set extraction_rules rcx_patterns.rules

# reports
set report_path_count 20
