source [file join [file dirname [info script]] common.tcl]

# One corner alone is loaded, because with several the view of the fast corner takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $build_dir/final/$top.odb
read_sdc $::env(VIEW_SDC)
read_spef $build_dir/final/$top.spef
write_timing_model -corner $corner -library_name ${top}_$corner $build_dir/final/${top}_$corner.lib
