# Port registers stand beside their pins, so that the port budgets, which count from the mean clock
# arrival, are spent outside the block. Past 20 um the nearest free sites lie beyond the macro row
# or in the pin channels, so such a register is left to placement.
set port_register_reach 20.0
