include = ["signoff/ivr_b0.limits.toml", "signoff/ivr.limits.toml"]
name = "ivr_b0"
design = "design.json"

[vars]
layout = "build/ivr_b0/ivr.def"
start = "build/ivr/final/ivr.def"

[files]
synth = "build/ivr/synth/ivr.v"
def = "$layout"
gds = "build/ivr_b0/ivr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ivr_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivr_b0_shift.sdc"]

[frozen]
start = "$start"
keep = ["logic", "pins", "outline", "ports", "pin_order", "clock_tree"]
# the clock drivers that the ECO resized, as build/ivr_b0/changed_cells.txt lists them
except = ["clkbuf_leaf_0__012452_", "clkbuf_leaf_10_core_clk", "clkbuf_leaf_11_core_clk", "clkbuf_leaf_16_core_clk",
          "clkbuf_leaf_19_core_clk", "clkbuf_leaf_31_core_clk", "clkbuf_leaf_33_core_clk", "clkbuf_leaf_6_core_clk",
          "clkbuf_leaf_9_core_clk"]
reason = "B0 lowers the clock transition limit to 50 ps, and clock buffers and gates may be resized for it; each keeps its driver and its loads, and its place or, where the larger size does not fit there, a free place nearby (clkbuf_leaf_0__012452_, six rows and 1.7 um away)"

# At most 4% of the standard cells of the routed A0 (64,326, as make eco_b0_count prints them) may be
# added, resized, moved or removed.
[[goal]]
figure = "cells_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 64326"
max = 4

# targets of release 1.1 on the routed layout: standard cells as the placement check counts them
# (no fill, decap, tap or macro), their area, and power at the workload at TT
[[goal]]
figure = "placed_cells"
max = 75000

[[goal]]
figure = "cell_area_um2"
max = 10600

[[goal]]
figure = "power_mw"
max = 74.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[power]
# No macro power is added. The kit's Liberty gives each macro 1.345 pJ on each clock edge and 129 uW of
# leakage, about 3.2 mW at 1.125 GHz, which is above the specification's 1.6 mW for a 256x64 and
# 2.8 mW for a 256x128.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latch are inserted after the floorplan, and scan_en is low in functional operation"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst"]
reason = "every read is an INCR burst of full 16-byte beats"

[[allow]]
what = "unread_input"
names = ["cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]",
         "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]",
         "cmd_data[126]", "cmd_data[127]", "m_axi_rlast"]
reason = "command bits 127 to 114 are reserved and ignored, and the fill counts the beats of each read itself"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset asserts at once through the clear pins of its synchronizer and is released on core_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "the APB reset asserts at once through the clear pins of its synchronizer and is released on apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb.ack", "u_regs.u_apb.commit_pending"]
reason = "the handshake acknowledge and the commit flag reach core_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.req", "u_regs.u_core.config_valid", "u_core_reset_sync.stage2", "u_seq.busy",
        "u_seq.u_fetch.axi_error", "u_resid.u_store.stream_error"]
reason = "the handshake request and the status bits reach apb_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb.transfer"]
to = ["u_regs.u_core.active"]
reason = "the transfer register is loaded at the APB answer and held until the request falls, and the core loads it only while its synchronized acknowledge is high"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch carries the scan chain from the core_clk flops to the apb_clk flops"
