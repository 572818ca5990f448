# global placement
set place_density 0.60
set place_seed 1

# port registers beside their pins: the farthest free site taken, in um, or 0 to leave them to
# global placement
set port_register_reach 0
set register_data_pin D
# buffers between a reset synchronizer and the reset gate of a handshake output
set reset_tree_depth 32
