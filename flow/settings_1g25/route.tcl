# 10% under the 80 ps data limit is 72 ps.
set slew_margin 10
# Hold is repaired 10 ps past the 10 ps uncertainty, in both modes where route_eco adds the shift
# scenes.
set hold_margin 10
# hold delay on the branch of the shortest path, as after the tree
set hold_branch_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_branch_reserve 40
# 10% under the 80 ps data limit, as the slew repair aims
set hold_branch_max_slew 72
# setup repair on the cells of failing paths alone, as after the tree
set setup_repair_failing_only 1
