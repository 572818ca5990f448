source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings route

set ::clock_tree_built 1
open_stage cts $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir/global $report_dir/global_repair $report_dir/detailed

set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
flow_hook route_setup

# global route
global_route -congestion_report_file $report_dir/global/congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_reports $report_dir/global $repair_corners

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
merge_inverter_pairs $pair_merge_slack
if {[llength $hold_branch_cells]} {
  repair_hold_branches $hold_margin $hold_branch_reserve $setup_margin $hold_branch_cells \
    $hold_branch_drive_cell $hold_branch_max_slew hold_branch_global $report_dir/global_repair/hold_branches.rpt
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_reports $report_dir/global_repair $repair_corners

# The technology LEF has no antenna rules, so the check can only confirm that none is broken.
check_antennas -report_file $report_dir/global/antennas.rpt
flow_hook route_global_done

# detailed route
detailed_route -output_drc $report_dir/detailed/drc.rpt -verbose 1

# extracted parasitics
proc extract_for_timing {file} {
  extract_parasitics -ext_model_file $::platform_dir/$::extraction_rules
  write_spef $file
  read_spef $file
}
extract_for_timing $report_dir/detailed/$top.spef
write_stage_reports $report_dir/detailed $repair_corners

# repair on the routed design
# The last setup, hold and slew misses are repaired in place, and only the nets that the
# repair touches are routed again.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
if {[llength $hold_branch_cells]} {
  repair_hold_branches $hold_margin $hold_branch_reserve $setup_margin $hold_branch_cells \
    $hold_branch_drive_cell $hold_branch_max_slew hold_branch_routed $report_dir/detailed/hold_branches.rpt
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
flow_hook route_done

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# The database and DEF are written before the final extraction, which drops the router's patches.
save_stage route
write_verilog -remove_cells $filler_masters $build_dir/route/$top.v
extract_for_timing $build_dir/route/$top.spef
write_stage_reports $report_dir $repair_corners
