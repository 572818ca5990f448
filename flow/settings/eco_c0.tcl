# timing corners of the C0 reports
set repair_corners {SS FF}
set macro_libraries {fakeram_256x64 fakeram_256x128}

# the spare cells and their kinds
set spare_pattern spare_*
set leaf_buffer_format clkbuf_leaf_*_%s

# reports
set report_path_count 20

# leaves that a new register may join: arrival within this many ps of the median leaf
set leaf_window 10
