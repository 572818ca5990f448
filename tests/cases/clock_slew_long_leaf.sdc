# test case of make clock_slew_fails: the leaf wire from u_leaf to u_reg (600 ohm, 14 fF) takes the
# register's clock pin over the 50 ps clock-path limit, while its data pin is at 60 ps, within the
# 80 ps limit on data, and must not count
create_clock -name core_clk -period 888.89 [get_ports clk]
set_input_transition 10 [get_ports clk]
set_input_transition 60 [get_ports d]
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q]
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
