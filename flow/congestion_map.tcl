source [file join [file dirname [info script]] common.tcl]
source_settings floorplan

# global routes of the placement, as the placement stage routes them for its congestion report
open_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set map_dir $build_dir/congestion
file mkdir $map_dir
# The router writes the report only for edges over capacity, so an old one must not stay.
file delete -force $map_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $map_dir/congestion.rpt
write_global_route_segments $map_dir/segments.txt
