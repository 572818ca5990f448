create_clock -name core_clk -period 888.89 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_input_delay -clock core_clk 311 [get_ports cmd_valid]
set_output_delay -clock core_clk 311 [get_ports cmd_ready]
