# repair margins, percent of the limits
set slew_margin 10
set capacitance_margin 0

# reports
set report_path_count 20
