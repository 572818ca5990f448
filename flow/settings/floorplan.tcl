# outline
set die_width 257.094
set die_height 161.730
set core_margin 1.08
set target_utilization 52.0

# macro groups: master, instance pattern
set luma_banks {fakeram_256x64 *}
set chroma_banks {fakeram_256x128 *cache*}
set view_banks {fakeram_256x128 *resid*}

# macro spacing in um
set macro_halo 2.0
set pin_channel 10.0
set back_gap 4.0
set rotate_band 16.0
set seq_width 28.0
set luma_chroma_gap 6.0
set view_lift 8.0

# channel blockages, percent of the channel's area
set channel_density 25
# Placement fills the channels to less than the limit, because the slew repair after legalization
# adds buffers at the macro pins.
set channel_place_density 20

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set corner_pin_offset 2.0
set pin_corner_avoidance 12.0

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
