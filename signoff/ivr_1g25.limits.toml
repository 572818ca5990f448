# The 1.25 GHz grade of ivr: the same block, ports, outline and pins as A0, with core_clk at
# 800 ps. It is a new all-layer design, so it meets the revised aging rules of B0 from the start:
# 10 ps of hold uncertainty, 80 ps data and 50 ps clock transitions.
kind = "block"
kit = "asap7"
cells = 104000                  # twice the 52,000 placed instances planned

[timing]
max_slew_ns = 0.080             # data; the 50 ps clock limit is [limits] clock_slew_ps and the SDC
max_delay_ns = 0.800            # crossings and asynchronous inputs, one core_clk period

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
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

# functional budgets by interface: the partners run on the same 1.25 GHz clock, so each budget
# keeps its share of the period (35, 45, 50, 55 and 40%)
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["prog_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode take the tightest functional budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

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

# the outline of A0, fixed at its RTL freeze: 257.094 x 161.730 um
[[goal]]
figure = "die_area_um2"
min = 41570
max = 41590

# workload power at TT: at most 66.4 pJ a cycle at 1.25 GHz, against 59.9 pJ for A0 of release 1.2
[[goal]]
figure = "power_mw"
max = 83.0
