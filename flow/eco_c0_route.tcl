set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]
source_settings floorplan

set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

# scratch layout, every net but the touched ones held as special wiring
read_libraries
read_physical
read_def $eco_dir/scratch.def
set block [ord::get_db_block]

# Without the constraints the router finds no clock net and takes the touched clock leaves onto
# the signal layers.
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  }
}
puts "c0 scratch: $held nets held, [expr {[llength [$block getNets]] - $held}] regular"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
flow_hook eco_c0_route_setup

global_route -verbose
detailed_route -output_drc $report_dir/drc_scratch.rpt -verbose 1
flow_hook eco_c0_route_done

write_def $eco_dir/scratch_routed.def
