# The views time the functional mode as sign-off does, with scan_en held low.
set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]

# One corner alone is loaded, because with several the view of the fast corner takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
