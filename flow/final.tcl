source [file join [file dirname [info script]] common.tcl]
source_settings route
source_settings final

set ::clock_tree_built 1
open_stage route_eco
flow_hook final_setup

# views of the routed block
set final_dir $build_dir/final
save_stage final
write_verilog -remove_cells $filler_masters $final_dir/$top.v
write_abstract_lef $final_dir/$top.lef
write_sdc $final_dir/$top.sdc
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $final_dir/$top.spef
flow_hook final_done
