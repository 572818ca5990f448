source [file join [file dirname [info script]] common.tcl]
source_settings spares

# Spares come after the stitch, which stops on a scan flop whose clock is tied.
open_stage stitch
flow_hook spares_setup
set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/spares
file mkdir $report_dir

# standard-cell rows
# The rows stop at the macros' halos, so they are the legal area once hard blockages are cut out.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  dict for {y segments} $rows_at {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set kept {}
    foreach segment $segments {
      lassign $segment x1 x2 orient
      if {$x1 < [$box xMin]} {
        lappend kept [list $x1 [expr {min($x2, [$box xMin])}] $orient]
      }
      if {$x2 > [$box xMax]} {
        lappend kept [list [expr {max($x1, [$box xMax])}] $x2 $orient]
      }
    }
    dict set rows_at $y $kept
  }
}
set core [$block getCoreArea]
set row_origin [tcl::mathfunc::min {*}[dict keys $rows_at]]
set site_origin [$core xMin]

# taps and end caps, by row
set fixed_at [dict create]
set widest_fixed 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
    set widest_fixed [expr {max($widest_fixed, [$box xMax] - [$box xMin])}]
  }
}

proc row_of {y} {
  return [expr {$::row_origin + int(floor(double($y - $::row_origin) / $::row_height)) * $::row_height}]
}

proc row_holds {y x1 x2} {
  if {![dict exists $::rows_at [row_of $y]]} {
    return 0
  }
  foreach segment [dict get $::rows_at [row_of $y]] {
    if {[lindex $segment 0] <= $x1 && $x2 <= [lindex $segment 1]} {
      return 1
    }
  }
  return 0
}

# offsets of a cluster's rows from the row of its centre: 0, 1, -1, 2, ...
proc row_offsets {rows} {
  set offsets {}
  for {set index 0} {$index < $rows} {incr index} {
    lappend offsets [expr {$index % 2 ? ($index + 1) / 2 : -$index / 2}]
  }
  return $offsets
}

# Boxes of the clusters taken so far, which a new cluster keeps a site away from.
set occupied {}

# A footprint leaves room on each side to step past a tap.
proc footprint_legal {x y width rows} {
  set half [expr {$width / 2 + $::widest_fixed + $::site_width}]
  foreach offset [row_offsets $rows] {
    if {![row_holds [expr {$y + $offset * $::row_height}] [expr {$x - $half}] [expr {$x + $half}]]} {
      return 0
    }
  }
  set x1 [expr {$x - $half}]
  set x2 [expr {$x + $half}]
  set y1 [expr {$y - $rows * $::row_height}]
  set y2 [expr {$y + $rows * $::row_height}]
  foreach box $::occupied {
    if {$x1 < [lindex $box 2] && [lindex $box 0] < $x2 && $y1 < [lindex $box 3] && [lindex $box 1] < $y2} {
      return 0
    }
  }
  return 1
}

proc occupy {x y width rows} {
  set half [expr {$width / 2 + $::widest_fixed + $::site_width}]
  lappend ::occupied [list [expr {$x - $half}] [expr {$y - $rows * $::row_height}] \
    [expr {$x + $half}] [expr {$y + $rows * $::row_height}]]
}

# The legal point nearest to (x, y) inside a box, or nothing.
proc nearest_legal {x y box width rows} {
  lassign $box left bottom right top
  set best {}
  set best_distance inf
  dict for {row_y segments} $::rows_at {
    set center_y [expr {$row_y + $::row_height / 2}]
    if {$center_y < $bottom || $center_y > $top} {
      continue
    }
    foreach segment $segments {
      lassign $segment x1 x2
      set half [expr {$width / 2 + $::widest_fixed + $::site_width}]
      set low [expr {max($left, $x1 + $half)}]
      set high [expr {min($right, $x2 - $half)}]
      if {$low > $high} {
        continue
      }
      set candidate_x [expr {min($high, max($low, $x))}]
      set distance [expr {abs($candidate_x - $x) + abs($center_y - $y)}]
      if {$distance < $best_distance && [footprint_legal $candidate_x $center_y $width $rows]} {
        set best [list $candidate_x $center_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Sites farther than reach from every cluster, as {y x1 x2} with the centres of the first and last
# site of each run, from the south.
proc uncovered {clusters reach} {
  set holes {}
  dict for {row_y segments} $::rows_at {
    set center_y [expr {$row_y + $::row_height / 2}]
    set spans {}
    foreach cluster $clusters {
      lassign $cluster x y
      set side [expr {$reach - abs($center_y - $y)}]
      if {$side >= 0} {
        lappend spans [list [expr {$x - $side}] [expr {$x + $side}]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    foreach segment $segments {
      lassign $segment x1 x2
      set site [expr {$x1 + $::site_width / 2}]
      set last [expr {$x2 - $::site_width / 2}]
      foreach span $spans {
        lassign $span low high
        if {$site > $last} {
          break
        }
        if {$high < $site} {
          continue
        }
        if {$low > $site} {
          set first_covered [expr {$site + int(ceil(double($low - $site) / $::site_width)) * $::site_width}]
          lappend holes [list $center_y $site [expr {min($last, $first_covered - $::site_width)}]]
          set site $first_covered
        }
        set site [expr {$site + (int(floor(double($high - $site) / $::site_width)) + 1) * $::site_width}]
      }
      if {$site <= $last} {
        lappend holes [list $center_y $site $last]
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $holes]]
}

# cluster contents: master and count, flop first
proc cluster_mix {index factor} {
  set mix [list [lindex $::spare_flops [expr {$index % 2}]] 1]
  foreach {name count} $::spare_logic {
    lappend mix $name [expr {$count * $factor}]
  }
  lappend mix [lindex $::spare_alternate [expr {$index % 2}]] $factor
  return [concat $mix [list $::spare_tie_low 1 $::spare_tie_high 1]]
}

# Cuts a list of cell widths, in order, into rows of about equal width: the indices of each row.
proc split_rows {widths count} {
  set row_width [expr {[tcl::mathop::+ {*}$widths] / $count}]
  set rows {}
  set row {}
  set filled 0
  set index 0
  foreach width $widths {
    lappend row $index
    incr filled $width
    if {$filled >= $row_width && [llength $rows] < $count - 1} {
      lappend rows $row
      set row {}
      set filled 0
    }
    incr index
  }
  if {[llength $row]} {
    lappend rows $row
  }
  return $rows
}

proc cluster_width {index factor rows} {
  set widths {}
  foreach {name count} [cluster_mix $index $factor] {
    set master_width [[$::db findMaster [format $::spare_master_format $name]] getWidth]
    lappend widths {*}[lrepeat $count $master_width]
  }
  set widest 0
  foreach row [split_rows $widths $rows] {
    set widest [expr {max($widest, [tcl::mathop::+ {*}[lmap index $row {lindex $widths $index}]])}]
  }
  return $widest
}

set planned_reach [ord::microns_to_dbu [expr {$spare_reach - $spare_margin}]]
proc width_of {factor rows} {
  return [expr {max([cluster_width 0 $factor $rows], [cluster_width 1 $factor $rows])}]
}
set width [width_of 1 $spare_rows]
set extra_width [width_of $spare_extra_factor $spare_rows]

# grid
# A point at the centre of a cell of the grid reaches the cell's corners over half a pitch in x and
# half in y. Of the pitches whose halves add up to the planned reach, the one with the fewest
# points is taken.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns 0
set lines 0
for {set count 1} {$count <= 100} {incr count} {
  set room [expr {2 * $planned_reach - $core_height / $count}]
  if {$room <= 0} {
    continue
  }
  set across [expr {int(ceil(double($core_width) / $room))}]
  if {!$columns || $across * $count < $columns * $lines} {
    set columns $across
    set lines $count
  }
}
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $lines}]
set report [open $report_dir/spares.rpt w]
puts $report "grid $columns x $lines, pitch [ord::dbu_to_microns $pitch_x] x [ord::dbu_to_microns $pitch_y] um,\
 planned reach [ord::dbu_to_microns $planned_reach] um"

# Points on a macro, its halo or a blockage move to the nearest legal point of their own cell,
# where that cell still has sites out of reach of the points that stayed. A cell with no legal
# point has no sites to serve.
set clusters {}
set candidates {}
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {[$core xMin] + $column * $pitch_x}]
    set bottom [expr {[$core yMin] + $line * $pitch_y}]
    set box [list $left $bottom [expr {$left + $pitch_x}] [expr {$bottom + $pitch_y}]]
    set x [expr {$left + $pitch_x / 2}]
    set y [expr {$bottom + $pitch_y / 2}]
    if {[footprint_legal $x $y $width $spare_rows]} {
      lappend clusters [list $x $y 1 grid $spare_rows]
      occupy $x $y $width $spare_rows
    } else {
      lappend candidates [list $x $y $box]
    }
  }
}
set kept [llength $clusters]
set moved 0
set holes [uncovered $clusters $planned_reach]
foreach candidate $candidates {
  lassign $candidate x y box
  lassign $box cell_left cell_bottom cell_right cell_top
  set point [nearest_legal $x $y $box $width $spare_rows]
  if {![llength $point]} {
    incr dropped
    continue
  }
  foreach hole $holes {
    lassign $hole hole_y x1 x2
    if {$hole_y >= $cell_bottom && $hole_y <= $cell_top && $x2 >= $cell_left && $x1 <= $cell_right} {
      lappend clusters [list {*}$point 1 moved $spare_rows]
      occupy {*}$point $width $spare_rows
      incr moved
      set holes [uncovered $clusters $planned_reach]
      break
    }
  }
}
puts $report "grid points: [expr {$columns * $lines}], kept $kept, moved $moved,\
 covered by others [expr {[llength $candidates] - $moved - $dropped}], over macros only $dropped"

# gaps
# Each hole gets a cluster at the middle of the uncovered sites around its first site, or, where
# that misses the first site, at the legal point nearest to it. In a strip too narrow for a cluster
# its cells stand in more rows.
proc within {point x y reach} {
  return [expr {[llength $point] && abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach}]
}

set filled 0
while {[llength [set holes [uncovered $clusters $planned_reach]]]} {
  lassign [lindex $holes 0] hole_y hole_x1 hole_x2
  set hole_x [expr {$hole_x1 + (($hole_x2 - $hole_x1) / $site_width / 2) * $site_width}]
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach hole $holes {
    lassign $hole y x1 x2
    set middle [expr {($x1 + $x2) / 2.0}]
    if {abs($middle - $hole_x) + abs($y - $hole_y) <= $planned_reach} {
      set length [expr {$x2 - $x1 + $site_width}]
      set sum_x [expr {$sum_x + $middle * $length}]
      set sum_y [expr {$sum_y + $y * $length}]
      set weight [expr {$weight + $length}]
    }
  }
  set box [list [expr {$hole_x - $planned_reach}] [expr {$hole_y - $planned_reach}] \
    [expr {$hole_x + $planned_reach}] [expr {$hole_y + $planned_reach}]]
  set point {}
  for {set rows $spare_rows} {$rows <= 3 * $spare_rows && ![within $point $hole_x $hole_y $planned_reach]} {incr rows} {
    set gap_width [width_of 1 $rows]
    set point [nearest_legal [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}] $box $gap_width $rows]
    if {![within $point $hole_x $hole_y $planned_reach]} {
      set point [nearest_legal $hole_x $hole_y $box $gap_width $rows]
    }
  }
  if {![within $point $hole_x $hole_y $planned_reach]} {
    error "no legal cluster within reach of the site at ([ord::dbu_to_microns $hole_x], [ord::dbu_to_microns $hole_y])"
  }
  incr rows -1
  lappend clusters [list {*}$point 1 gap $rows]
  occupy {*}$point $gap_width $rows
  incr filled
}
puts $report "gap clusters: $filled"

# extra clusters
# They stand at the centre of the cells on the nets of each port group, and of each group of
# instances, where a functional fix is most likely.
proc center_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {int($sum_x / [llength $insts])}] [expr {int($sum_y / [llength $insts])}]]
}

set extra_groups {}
foreach pattern $spare_extra_ports {
  set insts [dict create]
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        dict set insts [$iterm getInst] 1
      }
    }
  }
  lappend extra_groups "ports $pattern" [dict keys $insts]
}
foreach pattern $spare_extra_instances {
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  lappend extra_groups "instances $pattern" $insts
}
foreach {group insts} $extra_groups {
  if {![llength $insts]} {
    error "no cells found for the extra cluster of $group"
  }
  lassign [center_of $insts] x y
  set point [nearest_legal $x $y [list [expr {$x - $planned_reach}] [expr {$y - $planned_reach}] \
    [expr {$x + $planned_reach}] [expr {$y + $planned_reach}]] $extra_width $spare_rows]
  if {![llength $point]} {
    error "no legal point near the cells of $group"
  }
  lappend clusters [list {*}$point $spare_extra_factor "extra, $group" $spare_rows]
  occupy {*}$point $extra_width $spare_rows
  puts $report "extra cluster for $group ([llength $insts] cells) at\
 ([ord::dbu_to_microns [lindex $point 0]], [ord::dbu_to_microns [lindex $point 1]])"
}

# Places a row of cells from x on, past any tap in the way, on the side that moves it least.
proc place_row {insts x y} {
  set row_width [tcl::mathop::+ {*}[lmap inst $insts {[$inst getMaster] getWidth}]]
  set starts [list $x]
  if {[dict exists $::fixed_at $y]} {
    foreach fixed [dict get $::fixed_at $y] {
      lassign $fixed x1 x2
      if {$x < $x2 && $x1 < $x + $row_width} {
        set starts [list $x2 [expr {$x1 - $row_width}]]
        if {abs($x1 - $row_width - $x) < abs($x2 - $x)} {
          set starts [lreverse $starts]
        }
      }
    }
  }
  foreach start $starts {
    if {[row_holds $y $start [expr {$start + $row_width}]]} {
      break
    }
  }
  set orient [lindex [dict get $::rows_at $y] 0 2]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $start $y
    $inst setPlacementStatus FIRM
    incr start [[$inst getMaster] getWidth]
  }
}

# cells
# Every input is tied low through the cluster's tie-low cell, the flop's clock too, so that the
# tree builder leaves the flop alone. Outputs stay open. Logic and tie cells and both tie nets are
# dont_touch, so that no repair sizes, buffers or removes them. The flop is left free, because a
# dont_touch flop stops the tree builder. Every spare is firm, so that no later legalization moves
# it off its cluster.
set listing [open $report_dir/spares.txt w]
puts $listing "cluster\tx_um\ty_um\tinstances"
set spare_area 0
set spare_cells 0
set centers {}
set index 0
foreach cluster $clusters {
  lassign $cluster x y factor origin rows
  set tag [format %03d $index]
  set low [odb::dbNet_create $block spare_${tag}_lo]
  set high [odb::dbNet_create $block spare_${tag}_hi]
  set insts {}
  foreach {name count} [cluster_mix $index $factor] {
    set master [$db findMaster [format $spare_master_format $name]]
    if {$master eq "NULL"} {
      error "no master [format $spare_master_format $name]"
    }
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master spare_${tag}_[string tolower $name]_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set direction [[$iterm getMTerm] getIoType]
        if {$name eq $spare_tie_low && $direction eq "OUTPUT"} {
          $iterm connect $low
        } elseif {$name eq $spare_tie_high && $direction eq "OUTPUT"} {
          $iterm connect $high
        } elseif {$direction eq "INPUT"} {
          $iterm connect $low
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend insts $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      incr spare_cells
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # rows of about equal width around the centre, the flop in the middle one
  set widths [lmap inst $insts {[$inst getMaster] getWidth}]
  foreach row [split_rows $widths $rows] offset [row_offsets $rows] {
    if {![llength $row]} {
      continue
    }
    set row_insts [lmap position $row {lindex $insts $position}]
    set row_width [tcl::mathop::+ {*}[lmap inst $row_insts {[$inst getMaster] getWidth}]]
    set start [expr {$site_origin + (($x - $row_width / 2 - $site_origin) / $site_width) * $site_width}]
    place_row $row_insts $start [row_of [expr {$y + $offset * $row_height}]]
  }

  set center [center_of $insts]
  lappend centers $center
  lassign $center center_x center_y
  puts $listing "$index\t[format %.3f [ord::dbu_to_microns $center_x]]\t[format %.3f [ord::dbu_to_microns $center_y]]\t[lmap inst $insts {$inst getName}]"
  puts $report "cluster $tag at ([format %.2f [ord::dbu_to_microns $center_x]], [format %.2f [ord::dbu_to_microns $center_y]]) $origin, [llength $insts] cells"
  incr index
}
close $listing

# coverage and area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set far [llength [uncovered $centers [ord::microns_to_dbu $spare_reach]]]
puts $report "clusters [llength $clusters], spare cells $spare_cells,\
 area [format %.1f [expr {double($spare_area) / $dbu / $dbu}]] um2\
 ([format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of [format %.1f [expr {double($cell_area) / $dbu / $dbu}]] um2 of standard cells)"
puts $report "runs of sites beyond [format %.1f $spare_reach] um of every cluster centre: $far"
close $report
puts [read [open $report_dir/spares.rpt]]
if {$far} {
  error "$far runs of sites lie beyond $spare_reach um of every spare cluster"
}

global_connect
flow_hook spares_done
save_stage spares
