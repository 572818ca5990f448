set report_path_count 20
set slew_margin 10
set capacitance_margin 0
