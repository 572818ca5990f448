# global placement
set place_density 0.60
set place_seed 1
