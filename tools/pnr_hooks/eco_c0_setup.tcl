# The layer range of the trunk is the tool's own net setting; the trunk's rule stays in the flow.
set_net_routing -layers $::trunk_layers [get_nets $::trunk_nets]
