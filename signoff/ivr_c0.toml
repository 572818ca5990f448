include = ["signoff/ivr_b0.limits.toml", "signoff/ivr.limits.toml"]
name = "ivr_c0"
design = "build/ivr_c0/design.json"

[vars]
layout = "build/ivr_c0/ivr.def"
start = "build/ivr_b0/ivr.def"

[files]
synth = "build/ivr_c0/synth/ivr.v"
def = "$layout"
gds = "build/ivr_c0/ivr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ivr_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivr_b0_shift.sdc"]

[frozen]
start = "$start"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# the spare flops that the ECO connects to a clock leaf, as build/ivr_c0/registers.txt lists them,
# under their names in B0 and under the names of the registers that they become
except = ["spare_065_sdfhx1_0", "spare_069_sdfhx1_0", "spare_020_dffhqnx1_0",
          "u_seq.command_error*", "u_regs.u_apb.u_command_error_sync.stage1*", "u_regs.u_apb.u_command_error_sync.stage2*"]
reason = "C0 is a metal-only change on the B0 base; its three new registers are spare flops whose clock pins move from the tie-low net to a leaf of the core_clk or apb_clk tree, so they join the tree as sinks"

# targets of release 1.1, held at C0 with the spare cells counted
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
        "u_seq.u_fetch.axi_error", "u_resid.u_store.stream_error", "u_seq.command_error"]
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
