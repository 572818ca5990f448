# buffer between every port and the logic behind it
set port_buffer BUFx4f_ASAP7_75t_R
set port_buffer_pattern {^BUFx}
