source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings place
source_settings scan

# scan_en is held low and left untouched through global placement, whose timing repairs would
# string the enable's thousands of loads into long chains of buffers. Its tree is built with the
# scan chains.
set ::flow_scan_free 0
open_stage scan_swap
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
flow_hook place_setup

# Timing-driven placement weights the nets by slack but leaves the netlist alone. Its own repair
# ran at an overflow of 0.5, buffered wires that legal placement then shortened, and left about
# 25,000 inverters and buffers that no later stage took out.
global_placement -timing_driven -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0

flow_hook place_done
estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage place
write_verilog $build_dir/place/$top.v
