source [file join [file dirname [info script]] ivr_shift.sdc]

# B0 limits
# The revised aging rules of B0 widen the hold window, so hold uncertainty doubles to 10 ps.
set_clock_uncertainty -hold 10 [all_clocks]
# The same rules lower the transition limits to 80 ps on data and 50 ps on clocks.
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
