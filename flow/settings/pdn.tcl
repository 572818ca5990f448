# rails
set rail_width 0.018
set rail_pitch 0.54

# straps: layer width spacing pitch offset
set straps {
  M5 0.12  0.072 2.7  0.300
  M6 0.288 0.096 5.4  0.513
  M7 0.544 0.544 10.8 1.000
  M8 1.6   1.6   10.8 2.000
  M9 1.6   1.6   10.8 2.000
}
set pin_layers {M8 M9}

# via cut pitches above M6, um
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

set macro_grid_halo 2.0
