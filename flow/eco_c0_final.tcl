set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings route
source_settings eco_c0

set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

# the spliced layout
set ::clock_tree_built 1
read_libraries $repair_corners
read_physical
read_def $eco_dir/routed.def
source $platform_dir/setRC.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_db $eco_dir/$top.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells $filler_masters $eco_dir/$top.v
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $eco_dir/$top.spef
read_spef $eco_dir/$top.spef
write_stage_reports $report_dir $repair_corners
