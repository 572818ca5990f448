# timing corners of the repair
set repair_corners {SS FF}

# clock cells
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_pattern {^ICGx([0-9]+)_ASAP7_75t_(R|L)$}
set clock_gate_format ICGx%s_ASAP7_75t_SL
set clock_fix_buffer BUFx4f_ASAP7_75t_SL

# tree targets in ps
set clock_max_skew 40
set clock_max_slew 50
set clock_wire_layer M5

# trunk from the clock pin to the register centroid
set trunk_clock_port core_clk
set trunk_rule clock_trunk
set trunk_layers M6-M7
# The kit's width table allows no width between the least and five times it on M6 and M7, so
# the router writes a double-width rule as taper and drops its spacing too. The trunk keeps the
# least width and takes double spacing.
set trunk_width_factor 1
set trunk_spacing_factor 2

# repair margins: hold in ps, slew and capacitance in percent of the limits
set setup_margin 0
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

# reports
set report_path_count 20
