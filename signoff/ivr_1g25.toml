include = "signoff/ivr_1g25.limits.toml"
name = "ivr_1g25"
design = "$build/design.json"

[vars]
build = "build/ivr_1g25"
layout = "$build/final/ivr.def"

[files]
synth = "$build/synth/ivr.v"
def = "$layout"
gds = "$build/final/ivr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ivr_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivr_1g25_shift.sdc"]

# targets of the grade on the routed layout: standard cells as the placement check counts them (no
# fill, decap, tap or macro) and their area, the area that the outline was sized to hold
[[goal]]
figure = "placed_cells"
max = 75000

[[goal]]
figure = "cell_area_um2"
max = 11100

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[power]
# No macro power is added. The kit's Liberty gives each macro 1.345 pJ on each clock edge and 129 uW of
# leakage, about 3.5 mW at 1.25 GHz, which is above the specification's 1.78 mW for a 256x64 and
# 3.11 mW for a 256x128 at this clock.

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
scheme = "other"
from = ["core_rst_n"]
to = ["port_gate"]
modes = ["func"]
reason = "the core reset clears the gate register of each core handshake output at once; the gate loads the synchronized core reset, which is still 0 when the input releases the clear, so the release cannot upset it (testbench runs core_reset and reset_sweep, make reset_check_1g25)"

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
