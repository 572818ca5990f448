# A port behind a buffer weaker than the released port buffer gets one of its own, since a tied
# output's own BUFx2 missed the 80 ps limit at sign-off. The clock ports keep their root buffers.
set port_buffer_pattern {^BUFx([5-9]|1[0-9]|24|4f)}
