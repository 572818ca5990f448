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

# transition repair with spare buffers only
set slew_repair_rounds 2
set spare_buffer_masters {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare_tie_net_pattern spare_*_lo
# A buffer further than this from where it is wanted would add more wire than it saves, in um.
set spare_buffer_reach 6
