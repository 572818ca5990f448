# The grade meets the tighter transition limits (80 ps data, 50 ps clock) with no ECO behind it,
# so the clock pins are aimed at 45 ps. The tree builder aims its leaves at this slew, and
# extraction and the repairs after the tree added up to 8 ps to the 45 ps that it aimed at from
# the 50 ps limit.
set clock_max_slew 38
# 10% under the 80 ps data limit is 72 ps.
set slew_margin 10
# Hold is repaired 10 ps past the 10 ps uncertainty, for the SRAM view, OCV on split branches and
# extraction, as in A0.
set hold_margin 10
# Hold delay goes on the branch of the shortest path, not on a data pin that every path into the
# endpoint shares. The delay cells give up to three times the delay of the smallest buffer for 1.4
# times its area.
set hold_branch_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_branch_reserve 40
# 10% under the 80 ps data limit, as the slew repair aims
set hold_branch_max_slew 72
# Setup repair after the tree sized 18,320 cells up, most of them on paths that met, and took the
# grade over its area goal. Here and on the routes it changes the cells of failing paths alone.
set setup_repair_failing_only 1
