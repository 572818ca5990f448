# Each chain starts beside its scan_in pin and ends beside its scan_out pin. Chain 0 ends on an
# apb_clk flop, whose path to scan_out[0] runs under the crossing bound less the output delay
# (360 ps) and also carries the hold delay of the shift mode, so it can spare no wire.
set chain_end_reach 5.0
