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

# macro places
# The luma block stands east of the sequencer, flush with the north edge, and the chroma pair east
# of it. The current-view banks stand this far from the east edge.
set luma_west $seq_width
set view_east_margin 0
set luma_upper_orientations {MY R0 MY R0}
set luma_lower_orientations {R180 MX R180 MX}
set chroma_orientations {MY R0}
# A strip of rows under the current-view banks keeps their channel open at both ends, for the
# write logic next to the south pins. The banks are flipped to bring the read-data pins north, next
# to the residual unit.
set view_orientations {MX R180 MX}

# channel blockages, percent of the channel's area
set channel_density 25
# Placement fills the channels to less than the limit, because the slew repair after legalization
# adds buffers at the macro pins.
set channel_place_density 15
# pin channels under a blockage: bank group, west bank, east bank
set blocked_channels {luma 0 1 luma 2 3 luma 4 5 luma 6 7 chroma 0 1 view 1 2}

# pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set corner_pin_offset 2.0
set pin_corner_avoidance 12.0
# interfaces by side: ports, side, and span in um along the side from its west or south end, as
# expressions of the macro places, or * for the whole side
set pin_regions {
  {prog_*} north 0 {$core_margin + $seq_width}
  {m_axi_*} north {$core_margin + $seq_width} {$core_margin + $chroma_east}
  {cmd_*} south 0 {$core_margin + $view0_x / 2}
  {cur_*} south {$core_margin + $view0_x / 2} {$die_width}
  {res_*} east {$core_margin + $view_top + $macro_halo + 2} {$die_height}
  {apb_p* scan_en} west * *
}
# scan pins: span on the west edge from the core's south end, one band of it to each chain
set scan_pin_span {0 {$core_height}}

# floorplan check
# interface prefixes by side, the pin layer of each side, spans of the plan (prefix, from, to in um
# along the side; none in A0), the aspect of the outline, and the tolerance of utilization at the
# floorplan against the target (none for a figure alone)
set check_pin_sides {prog_ north m_axi_ north cmd_ south cur_ south res_ east apb_ west scan_ west}
set check_pin_layers {north M5 south M5 east M4 west M4}
set check_pin_spans {}
set check_aspect 1.590
set utilization_tolerance 3.0

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
