# A port behind a buffer weaker than the released port buffer gets one of its own, since a tied
# output's own BUFx2 missed the 80 ps limit at sign-off. The clock ports keep their root buffers.
set port_buffer_pattern {^BUFx([5-9]|1[0-9]|24|4f)}

# Detailed routing left an x1 inverter driving 25 um of wire near the AXI pins at 87.5 ps against
# 80 ps, which the repair on the global routes had judged within its 72 ps aim.
set routed_repair 1
