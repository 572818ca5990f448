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
# Data transition at which the repair takes a net, in ps, under the 80 ps limit of B0: the flow's
# extraction read the patch's transitions up to 3% under sign-off's (79.9 against 81.8 ps, 110.4
# against 113.0 ps).
set slew_repair_limit 75
set spare_buffer_masters {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# An inverter pair drives with a cluster's INVx2; the net is read by the first free cell of these, an
# INVx1 or a two-input gate with its inputs joined, which inverts as well.
set spare_pair_driver INVx2_ASAP7_75t_L
set spare_pair_readers {INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}
set spare_tie_net_pattern spare_*_lo
# A driver is judged as drive resistance times load, with the wire at this many fF for each um of
# half perimeter (routed patch nets of the first C0 build came to 0.13 to 0.22) and a load pin at
# this many fF. A spare must cut that figure to this share of the net's own.
set slew_wire_capacitance 0.22
set slew_pin_capacitance 0.6
set spare_buffer_gain 0.9
# intrinsic delay of a spare buffer and of an inverter pair at SS, in ps; the repair keeps the
# routed setup margin on the net's driver
set spare_buffer_delay 20
set spare_pair_delay 25
