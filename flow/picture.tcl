set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# cells, macros, blockages and pins; wiring hidden
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/Welltap false
  Instances/Physical/Endcap false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $control $value]
}
# The picture shows the die and a margin for the pins, so that a point of the layout has a known
# place in it.
set die [$block getDieArea]
set margin [ord::microns_to_dbu 4.0]
set left [expr {[$die xMin] - $margin}]
set top [expr {[$die yMax] + $margin}]
set area [lmap value [list $left [expr {[$die yMin] - $margin}] [expr {[$die xMax] + $margin}] $top] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)

# spare clusters
# The viewer can only highlight in a session with a window, so the clusters are drawn on the
# picture afterwards: a ring at the centre of each, in pixels of the picture.
set sums [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{3})_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend sums $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set scale [expr {double($::env(PICTURE_WIDTH)) / ([$die dx] + 2 * $margin)}]
set radius [expr {max(4, round([ord::microns_to_dbu 2.0] * $scale))}]
set marks [open $::env(PICTURE_MARKS) w]
dict for {cluster points} $sums {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {round(($x / [llength $points] - $left) * $scale)}]
  set y [expr {round(($top - $y / [llength $points]) * $scale)}]
  puts $marks "circle $x,$y [expr {$x + $radius}],$y"
}
close $marks
puts "spare clusters marked: [dict size $sums]"
