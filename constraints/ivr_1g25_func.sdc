# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# The layout sets flow_scan_free, so that the scan paths get their hold repair in this mode too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # scan_en selects the scan path of every flop and the test enable of every clock gate, and is low in
    # functional operation.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is static in functional operation and its setup is timed in the shift mode, so here its
    # tree is held to hold alone and repair does not size it for the functional period.
    set_false_path -setup -from [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# design rules
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# core_clk: progress reports
set_input_delay {*}$core -max 360 [get_ports {prog_valid[*] prog_row[*] prog_picture[*]}]
set_input_delay {*}$core -min 0 [get_ports {prog_valid[*] prog_row[*] prog_picture[*]}]

# core_clk: AXI4 read master
set_input_delay {*}$core -max 440 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core -max 440 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" m_axi_*]

# core_clk: tile commands
set_input_delay {*}$core -max 280 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 280 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# core_clk: current-view stream
set_input_delay {*}$core -max 400 [get_ports {cur_tvalid cur_tdata[*] cur_tlast}]
set_input_delay {*}$core -min 0 [get_ports {cur_tvalid cur_tdata[*] cur_tlast}]
set_output_delay {*}$core -max 400 [get_ports cur_tready]
set_output_delay {*}$core -min 0 [get_ports cur_tready]

# core_clk: residual stream
set_input_delay {*}$core -max 320 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]
set_output_delay {*}$core -max 320 [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast}]
set_output_delay {*}$core -min 0 [get_ports {res_tvalid res_tdata[*] res_tuser[*] res_tlast}]

# core_clk: scan ports, held to the tightest functional budget
set_input_delay {*}$core -max 440 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 440 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# apb_clk: APB
set_input_delay {*}$apb -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# apb_clk: scan outputs
# One chain ends on the apb_clk flops, so the scan outputs are timed against both clocks.
set_output_delay {*}$apb -max 440 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb -min 0 -add_delay [get_ports {scan_out[*]}]

# resets
# core_rst_n and apb_rst_n are asynchronous and reach only the clear pins of their reset synchronizers
# and, for core_rst_n, of the gate registers at the five core handshake outputs, which load the
# synchronized reset and so hold 0 through the release.
# Their arrival there is bounded to one core_clk period with no removal check, because the release is
# taken up by the synchronizer. The same 800 ps holds pin to pin on to the handshake outputs, which a timer
# reaches only through the flops' clear arcs. make reset_paths times those paths with the arcs followed.
# This line does not cover them, because a timer that follows the arcs here takes each port's output delay
# off the bound (2 ns for apb_pready).
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# crossings between core_clk and apb_clk
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer, or in a core
# register that loads the configuration transfer register while a synchronized handshake holds it stable.
# Their delay is bounded to one core_clk period and they have no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
