source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings detail_place

# Placement is timed in the functional mode as sign-off reads it, with scan_en held low.
set ::flow_scan_free 0
open_stage spares
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
flow_hook detail_place_setup

# The legalizer takes a partial blockage for a full one and would empty the channels, moving
# their cells tens of microns. The channel blockages have capped the global placement, so they are
# made soft here and the channels keep room for later buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# Legalization lengthens some wires, so a second repair takes up the slews that it breaks.
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
  detailed_placement
}
check_placement -verbose
flow_hook detail_place_done

# reports at the slow corner
estimate_parasitics -placement
set report_dir $build_dir/detail_place
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area

set block [ord::get_db_block]
set cell_area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr instances
  }
}
set metrics [open $report_dir/metrics.txt w]
puts $metrics "wns_ps [format %.1f [expr {min(0.0, [worst_slack -max])}]]"
puts $metrics "tns_ps [format %.1f [total_negative_slack -max]]"
puts $metrics "hold_ps [format %.1f [worst_slack -min]]"
puts $metrics "cell_area_um2 [format %.1f $cell_area]"
puts $metrics "instances $instances"
close $metrics
puts [read [open $report_dir/metrics.txt]]

save_stage detail_place
write_verilog $build_dir/detail_place/$top.v

# congestion and static drop, estimated on the saved placement
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
# The kit gives M8 and M9 no resistance, which stops the drop analysis, so the extraction rules'
# values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $report_dir/[string tolower $net]_drop.csv
}
