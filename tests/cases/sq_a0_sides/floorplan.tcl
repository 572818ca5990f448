# A0's pin sides on the derivative's outline and macro places, a floorplan that the derivative's
# check must reject
set pin_regions {
  {prog_*} north 0 {$core_margin + $seq_width}
  {m_axi_*} north {$core_margin + $seq_width} {$core_margin + $chroma_east}
  {cmd_*} south 0 {$core_margin + $view0_x / 2}
  {cur_*} south {$core_margin + $view0_x / 2} {$die_width}
  {res_*} east {$core_margin + $view_top + $macro_halo + 2} {$die_height}
  {apb_p* scan_en} west * *
}
set scan_pin_span {0 {$core_height}}
