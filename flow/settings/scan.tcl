# scan cells
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_master_format SDFHx%s_ASAP7_75t_%s
set scan_data_pin SI
set scan_enable_pin SE
set scan_output_pin QN
# reset and crossing synchronizers stay out of the chains
set excluded_flops {*reset_sync* *_sync.stage*}
set clock_gate_masters ICG*

# chains
set scan_enable_port scan_en
set chain_count 8
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set apb_clock_port apb_clk
set apb_chain 0
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set stripe_height 4.0
# the farthest that a chain's first and last flops stand from their scan pins, in um, or 0 to leave
# the ends where the chain order puts them
set chain_end_reach 0
# chain ends taken from the chain's own band, or the core flops nearest the pins (nearest)
set chain_end_source band
set scan_master_pattern SDFH*
set clock_gate_clock_pin CLK
set clock_gate_test_pin SE

# scan enable tree: loads a buffer and buffer cell, leaf level first, up to one root
set enable_tree {
  16 BUFx4f_ASAP7_75t_L
  8  BUFx8_ASAP7_75t_L
  8  BUFx12f_ASAP7_75t_L
  8  BUFx16f_ASAP7_75t_L
  8  BUFx16f_ASAP7_75t_L
}
