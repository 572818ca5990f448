# timing corners, each timed in the functional and the shift mode
set repair_corners {SS FF}
set macro_libraries {fakeram_256x64 fakeram_256x128}

# repair margins: hold in ps, slew and capacitance in percent of the B0 limits
# Hold is aimed 15 ps past the clock edge as in A0, where that was 5 ps of uncertainty and 10 ps of
# margin, so the ECO adds buffers only where the 5 ps that B0 adds eat into the A0 margin.
set hold_margin 5
set slew_margin 10
set clock_slew_margin 2
set capacitance_margin 0

# clock drivers by size, the order in which they are resized for slew
set clock_driver_sizes {
  {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
   BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
}
set clock_resize_rounds 3
# rounds on the routed layout, each routing the nets of the drivers that it resized again
set clock_routed_rounds 3

# limits of the change in percent: standard cells added, resized or moved, and hold-buffer area
set changed_cells_max_pct 4
set hold_buffer_max_pct 10
set hold_buffer_pattern hold*

# reports
set report_path_count 20
