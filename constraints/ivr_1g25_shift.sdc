# clocks
# The tester drives both clocks at 100 MHz in phase, so that the chain can pass from core_clk to apb_clk
# through its lockup latch.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# scan_en selects the scan path of every flop and opens every clock gate while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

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

# core_clk: scan ports
set_input_delay {*}$core -max 3000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# core_clk: functional ports
set core_inputs [get_ports -filter "direction == input" {prog_* m_axi_* cmd_* cur_* res_*}]
set core_outputs [get_ports -filter "direction == output" {prog_* m_axi_* cmd_* cur_* res_*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb_clk: APB
set_input_delay {*}$apb -max 3000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 3000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# apb_clk: scan outputs
# One chain ends on the apb_clk flops, so the scan outputs are timed against both clocks.
set_output_delay {*}$apb -max 3000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb -min 0 -add_delay [get_ports {scan_out[*]}]

# crossings from apb_clk to core_clk
set core_registers [all_registers -clock core_clk]
# No chain passes from apb_clk to core_clk, so the paths into core registers are the functional
# crossings alone, which end in synchronizers or in registers loaded under a synchronized handshake. Their
# delay is bounded to one core_clk period of the functional mode and they have no hold check. The chain
# that ends on the apb_clk flops keeps its port budget against core_clk. From core_clk to apb_clk the chain
# needs its hold check across the lockup latch, so those paths stay timed as in one domain.
set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_registers
set_false_path -hold -from [get_clocks apb_clk] -to $core_registers
