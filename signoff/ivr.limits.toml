kind = "block"
kit = "asap7"
cells = 104000                  # twice the 52,000 placed instances planned

[timing]
max_slew_ns = 0.100             # data; the 60 ps clock limit is set in the SDC
max_delay_ns = 0.888            # crossings and asynchronous inputs, one core_clk period

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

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

[routing]
top_layer = "M7"

# cycles a tile-candidate in the sustained workload, 6,144 samples over 8 lanes
[[goal]]
figure = "bench_tile_cycles"
max = 768

# outline fixed at RTL freeze: 257.094 x 161.730 um (1.59:1), 52% starting utilization from the
# trial synthesis's 8,253 um2 of cells, 224 um2 of taps and 12,640 um2 of macros
[[goal]]
figure = "die_area_um2"
min = 41570
max = 41590
