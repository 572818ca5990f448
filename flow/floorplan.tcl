source [file join [file dirname [info script]] common.tcl]
source_settings floorplan

read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)
flow_hook floorplan_setup

# outline
set site_width 0.054
set row_height 0.27
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro lookup
proc find_macros {group count} {
  lassign $group master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

set luma [find_macros $luma_banks 8]
set chroma [find_macros $chroma_banks 2]
set view [find_macros $view_banks 3]
set luma_master [[ord::get_db] findMaster [lindex $luma_banks 0]]
set wide_master [[ord::get_db] findMaster [lindex $chroma_banks 0]]
set luma_width [ord::dbu_to_microns [$luma_master getWidth]]
set luma_height [ord::dbu_to_microns [$luma_master getHeight]]
set wide_width [ord::dbu_to_microns [$wide_master getWidth]]
set wide_height [ord::dbu_to_microns [$wide_master getHeight]]

# snap a core offset down onto the site and row grid
proc snap {offset pitch} {
  return [expr {floor($offset / $pitch + 1e-6) * $pitch}]
}

# macro pin tracks
# The macro pins are single-track squares on M4, so the router reaches them only if they lie on
# an M4 track. Rows and tracks meet every eight rows, so a macro is lowered by up to seven rows
# until its pins are on track.
set pin_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $horizontal_pin_layer]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_pitch
set track_origin [ord::dbu_to_microns $track_origin]
set track_pitch [ord::dbu_to_microns $track_pitch]

proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $::horizontal_pin_layer} {
          return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  error "[$master getName] has no pin on $::horizontal_pin_layer"
}

proc on_track {y} {
  set steps [expr {($y - $::track_origin) / $::track_pitch}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

proc put_macro {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  set offset [pin_offset $master]
  set x [expr {$::core_margin + [snap $x $::site_width]}]
  set y [expr {$::core_margin + [snap $y $::row_height]}]
  for {set rows 0} {$rows < 8} {incr rows} {
    set pin_y [expr {$orientation in {MX R180} ? $y + $height - $offset : $y + $offset}]
    if {[on_track $pin_y]} {
      break
    }
    set y [expr {$y - $::row_height}]
  }
  if {$rows == 8} {
    error "no row puts the pins of $name on $::horizontal_pin_layer tracks"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set halo [ord::microns_to_dbu $::macro_halo]
  $inst setHalo $halo $halo $halo $halo
}

# luma banks
# Both rows turn their read-data pins (bottom of an unflipped bank) toward the rotate band between them.
set upper_y [expr {$core_height - $luma_height}]
set lower_y [expr {$upper_y - $rotate_band - $luma_height}]
set luma_x {}
set x $luma_west
foreach step [list $pin_channel $back_gap $pin_channel 0] {
  lappend luma_x $x
  set x [expr {$x + $luma_width + $step}]
}
set luma_east $x
foreach index {0 1 2 3} orientation $luma_upper_orientations {
  put_macro [lindex $luma $index] [lindex $luma_x $index] $upper_y $orientation
}
foreach index {4 5 6 7} orientation $luma_lower_orientations {
  put_macro [lindex $luma $index] [lindex $luma_x [expr {$index - 4}]] $lower_y $orientation
}

# chroma banks
set chroma_x [expr {$luma_east + $luma_chroma_gap}]
set chroma_y [expr {$core_height - $wide_height}]
put_macro [lindex $chroma 0] $chroma_x $chroma_y [lindex $chroma_orientations 0]
put_macro [lindex $chroma 1] [expr {$chroma_x + $wide_width + $pin_channel}] $chroma_y [lindex $chroma_orientations 1]
set chroma_east [expr {$chroma_x + 2 * $wide_width + $pin_channel}]

# current-view banks
set view2_x [expr {$core_width - $view_east_margin - $wide_width}]
set view1_x [expr {$view2_x - $pin_channel - $wide_width}]
set view0_x [expr {$view1_x - $back_gap - $wide_width}]
set view_top [expr {$view_lift + $wide_height}]
if {$view0_x < $chroma_east + 2 * $macro_halo && $view_top + 2 * $macro_halo > $chroma_y} {
  error "current-view banks overlap the chroma column ([format %.2f $view0_x] < [format %.2f $chroma_east])"
}
foreach bank $view x [list $view0_x $view1_x $view2_x] orientation $view_orientations {
  put_macro $bank $x $view_lift $orientation
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel blockages
# Cells in the pin channels are capped so that hold and slew buffers of later repairs still find room there.
# Each blockage stops short of the end caps at the row ends, which are fixed cells, and of the
# site that the rows may start beyond the halo.
set end_cap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]]
proc block_channel {west east} {
  set west_box [[[ord::get_db_block] findInst $west] getBBox]
  set east_box [[[ord::get_db_block] findInst $east] getBBox]
  set inset [expr {$::macro_halo + $::end_cap_width + $::site_width}]
  set x1 [expr {[ord::dbu_to_microns [$west_box xMax]] + $inset}]
  set x2 [expr {[ord::dbu_to_microns [$east_box xMin]] - $inset}]
  set y1 [ord::dbu_to_microns [$west_box yMin]]
  set y2 [ord::dbu_to_microns [$west_box yMax]]
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $::channel_place_density
}
foreach {group west east} $blocked_channels {
  block_channel [lindex [set $group] $west] [lindex [set $group] $east]
}

# clock and reset pins at the southwest corner
# The pins stand on tracks of their layer, which have the same origin and pitch on M4 and M5.
set pin_depth 0.2
set corner_pin_offset [expr {$track_origin + round(($corner_pin_offset - $track_origin) / $track_pitch) * $track_pitch}]
foreach {port offset} [list core_clk $corner_pin_offset core_rst_n [expr {2 * $corner_pin_offset - $track_origin}]] {
  place_pin -pin_name $port -layer $vertical_pin_layer -location [list $offset [expr {$pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
}
foreach {port offset} [list apb_clk $corner_pin_offset apb_rst_n [expr {2 * $corner_pin_offset - $track_origin}]] {
  place_pin -pin_name $port -layer $horizontal_pin_layer -location [list [expr {$pin_depth / 2}] $offset] -pin_size [list $pin_depth 0.024]
}

# scan pins
# The stitching gives chain i the i-th band of flops from the south, so its pins stand beside it.
set chains [llength [get_ports scan_in*]]
lassign [lmap term $scan_pin_span {expr $term}] scan_pin_base scan_pin_height
set track_offset 0.012
set track_pitch 0.048
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {port share} [list scan_in\[$chain\] 0.4 scan_out\[$chain\] 0.6] {
    set y [expr {$core_margin + $scan_pin_base + ($chain + $share) * $scan_pin_height / $chains}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer $horizontal_pin_layer -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024]
  }
}

# interface pins by side
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
# The spans are expressions of the places above.
set edge_of_side {north top south bottom east right west left}
foreach {patterns side from to} $pin_regions {
  set span *
  if {$from ne "*"} {
    set span [expr $from]-[expr $to]
  }
  set_io_pin_constraint -pin_names [port_names $patterns] -region [dict get $edge_of_side $side]:$span
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance $pin_corner_avoidance

flow_hook floorplan_done
report_design_area
save_stage floorplan
