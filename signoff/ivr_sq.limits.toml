# The square derivative of ivr: C0's function, clocks and ports in the second SoC's square slot,
# 14% smaller than A0's outline, with the pins on other sides. It is a new all-layer design, so
# it meets the aging rules of B0 from the start: 10 ps of hold uncertainty, 80 ps data and 50 ps
# clock transitions.
kind = "block"
kit = "asap7"
cells = 104000                  # twice the 52,000 placed instances planned

[timing]
max_slew_ns = 0.080             # data; the 50 ps clock limit is [limits] clock_slew_ps and the SDC
max_delay_ns = 0.888            # crossings and asynchronous inputs, one core_clk period

# clocks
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

# functional budgets by interface
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["prog_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode take the tightest functional budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2
clock_slew_ps = 50

[routing]
top_layer = "M7"

# cycles a tile-candidate in the sustained workload, 6,144 samples over 8 lanes
[[goal]]
figure = "bench_tile_cycles"
max = 768

# the second SoC's slot: 189.0 x 189.0 um, 700 row heights by 3,500 site widths
[[goal]]
figure = "die_area_um2"
min = 35711
max = 35731

# workload power at TT: A0 of release 1.2 gave 67.36 mW
[[goal]]
figure = "power_mw"
max = 70.0
