# outline
# The second SoC's slot, 700 rows by 3,500 sites. Utilization at the floorplan is a figure of the
# netlist here, not a target.
set die_width 189.0
set die_height 189.0
set target_utilization 58.0

# macro places
# The luma block stands flush with the west and north edges, the chroma pair east of it, and the
# sequencer in the northeast corner where the AXI, progress and command pins meet. The
# current-view banks stand in the southeast, with the store logic between them and its east pins.
set luma_west 0
set view_east_margin 22.0

# pins
set pin_regions {
  {m_axi_*} north 39.0 160.3
  {prog_*} north 160.3 177.0
  {cur_*} east 12.0 94.8
  {cmd_*} east 94.8 177.0
  {res_*} south 94.5 177.0
  {apb_p* scan_en} west 12.0 80.0
}
# The scan pins share the APB span below the luma block.
set scan_pin_span {10.92 68.0}

# floorplan check
set check_pin_sides {prog_ north m_axi_ north cmd_ east cur_ east res_ south apb_ west scan_ west}
set check_pin_spans {m_axi_ 39.0 160.3 prog_ 160.3 177.0 cur_ 12.0 94.8 cmd_ 94.8 177.0 res_ 94.5 177.0 apb_ 12.0 80.0 scan_ 12.0 80.0}
set check_aspect 1.000
set utilization_tolerance {}
