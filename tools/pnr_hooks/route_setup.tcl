# The layer range of the trunk is the tool's own net setting; the trunk's rule stays in the flow.
set_net_routing -layers $::trunk_layers [get_nets $::trunk_nets]

# Setup repair that changes the cells of failing paths alone: the router's own option.
if {[info exists ::setup_repair_failing_only] && $::setup_repair_failing_only} {
  set ::setup_repair_options {-few_cells}
}
