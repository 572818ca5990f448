# B0 stepping: the revised aging rules double the hold uncertainty and lower the transition limits

# the 80 ps data transition limit is set by the B0 SDC, since the base limits already fix max_slew_ns

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[limits]
clock_slew_ps = 50
