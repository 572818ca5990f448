# buffer between every port and the logic behind it
set port_buffer BUFx4f_ASAP7_75t_R
set port_buffer_pattern {^BUFx}

# timing views of the SRAM macros, which have no corners of their own
set macro_libraries {fakeram_256x64 fakeram_256x128}

# a second repair on the extracted wires after detailed routing, where limits are then missed
set routed_repair 0
