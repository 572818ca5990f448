# The shift mode is timed in scenes of its own here, so the functional mode holds scan_en low, as
# sign-off does.
set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings route
source_settings eco_b0

set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

# routed A0 under the B0 constraints
set ::clock_tree_built 1
read_libraries $repair_corners
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set block [ord::get_db_block]

# The corners of the functional mode are its scenes. The shift mode gets the same corners.
set scenes {}
foreach corner $repair_corners {
  lappend scenes [list $corner func]
}
foreach corner $repair_corners {
  set libraries $macro_libraries
  foreach library [get_libs *_${corner}_*] {
    lappend libraries [get_name $library]
  }
  define_scene ${corner}_shift -mode shift -liberty $libraries
  lappend scenes [list ${corner}_shift shift]
}

# parasitics of the database as it stands, from the layout tool's extraction, for the repairs and
# the B0 views
proc extract_for_scenes {file} {
  extract_parasitics -ext_model_file $::platform_dir/$::extraction_rules
  write_spef $file
  read_spef $file
}

# The same with the resistance of the vias, which sign-off counts and the layout tool's extraction
# leaves out: OpenROAD extracts a DEF of the database (extract_vias.tcl). On B0 the two differ at
# data pins by up to 7 ps either way, but the worst data pin at SS reads within 1 ps (72.6 and
# 72.0 ps) and has 6 ps and more to the 80 ps limit, while the clock-path limit binds within the
# 2 ps that the vias add on a long clock net.
proc extract_with_vias {file} {
  set def [file rootname $file]_extract.def
  set log [file rootname $file]_extract.log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $file
  set ::env(EXTRACT_RULES) $::extraction_rules
  if {[catch {exec $::env(OPENROAD) -no_init -exit [file join $::flow_dir extract_vias.tcl] >& $log} message]} {
    error "extraction of $def failed: $message (see $log)"
  }
  file delete $def
  read_spef $file
}

# limit checks of one kind in one scene: pin, limit, value and slack
proc limit_checks {kind scene {count 0}} {
  set file $::report_dir/$kind.rpt
  if {$count} {
    report_check_types -$kind -max_count $count -scenes $scene > $file
  } else {
    report_check_types -$kind -violators -scenes $scene > $file
  }
  set rows {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    }
  }
  close $handle
  return $rows
}

# net of a pin written as INSTANCE/PIN or PORT
proc pin_net {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$::block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc is_clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# B0 violations in every scene: hold and setup ends, data and clock slew, capacitance and fanout
proc count_violations {file} {
  set report [open $file w]
  puts $report [format "%-10s %-6s %10s %9s %11s %10s %10s %11s %12s %7s" \
    scene mode hold_ends hold_ps setup_ends setup_ps data_slew clock_slew capacitance fanout]
  foreach scene $::scenes {
    lassign $scene name mode
    set ends {}
    foreach delay {min max} {
      report_checks -path_delay $delay -scenes $name -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 > $::report_dir/ends.rpt
      set handle [open $::report_dir/ends.rpt]
      lappend ends [regexp -all {\(VIOLATED\)} [read $handle]]
      close $handle
    }
    set data_slew 0
    set clock_slew 0
    foreach row [limit_checks max_slew $name] {
      if {[is_clock_net [pin_net [lindex $row 0]]]} {
        incr clock_slew
      } else {
        incr data_slew
      }
    }
    puts $report [format "%-10s %-6s %10d %9.1f %11d %10.1f %10d %11d %12d %7d" $name $mode \
      [lindex $ends 0] [worst_slack -min -scene $name] [lindex $ends 1] [worst_slack -max -scene $name] \
      $data_slew $clock_slew [llength [limit_checks max_capacitance $name]] [llength [limit_checks max_fanout $name]]]
  }
  close $report
  puts [read [open $file]]
}

# logic cells, without taps and fill
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

remove_fillers
extract_for_scenes $report_dir/a0.spef
count_violations $eco_dir/violations_a0.rpt

# A0 cells as they stand
array set start_master {}
array set start_place {}
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst]} {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
flow_hook eco_b0_setup
global_route -start_incremental

# clock slew
# Clock drivers are only resized, so that the tree keeps its topology and its leaf assignments.
# Each round takes every driver of a clock pin that is within the margin of its limit one size up.

# drivers of the clock pins within the margin of their limit, in any scene
proc clock_drivers_near_limit {} {
  set drivers {}
  foreach scene $::scenes {
    foreach row [limit_checks max_slew [lindex $scene 0] 1000000] {
      lassign $row pin limit value slack
      set net [pin_net $pin]
      if {![is_clock_net $net] || $slack >= $limit * $::clock_slew_margin / 100.0} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $drivers [[$driver getInst] getName]] < 0} {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  return $drivers
}

# each driver one size up, where there is a larger size; the names of those resized
proc resize_clock_drivers {drivers} {
  set resized {}
  foreach name $drivers {
    set inst [$::block findInst $name]
    set master [[$inst getMaster] getName]
    foreach sizes $::clock_driver_sizes {
      set index [lsearch -exact $sizes $master]
      if {$index >= 0 && $index + 1 < [llength $sizes]} {
        set larger [lindex $sizes [expr {$index + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        lappend resized $name
        puts "clock driver $name: $master to $larger"
      } elseif {$index >= 0} {
        puts "clock driver $name: $master is the largest size"
      }
    }
  }
  return $resized
}

# clock pins over their limit in any scene, as scene, pin, limit and value
proc clock_slew_misses {} {
  set misses {}
  foreach scene $::scenes {
    foreach row [limit_checks max_slew [lindex $scene 0]] {
      lassign $row pin limit value slack
      if {[is_clock_net [pin_net $pin]] && $slack < 0} {
        lappend misses [list [lindex $scene 0] $pin $limit $value]
      }
    }
  }
  return $misses
}

set clock_resized {}
for {set round 0} {$round < $clock_resize_rounds} {incr round} {
  set drivers [clock_drivers_near_limit]
  if {![llength $drivers]} {
    break
  }
  lappend clock_resized {*}[resize_clock_drivers $drivers]
}
set clock_resized [lsort -unique $clock_resized]
puts "clock drivers resized before routing: [llength $clock_resized]"

# The tree is left alone by the repairs, and only what they held is freed again after them.
set held {}
foreach net [$block getNets] {
  if {[is_clock_net $net]} {
    set objects [list $net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend objects [$driver getInst]
    }
    foreach object $objects {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
      }
    }
  }
}

# data slew, capacitance and hold
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -hold -hold_margin $hold_margin

# Setup is repaired only where hold repair broke it, since any repair above zero slack would
# change cells that B0 does not need to touch.
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
}
foreach object $held {
  $object setDoNotTouch 0
}

# legalization with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] eq $start_master($name)
      && [list {*}[$inst getLocation] [$inst getOrient]] eq $start_place($name)} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed cells against A0, into added, resized, moved and removed; the nets on them
proc changed_cells {} {
  set ::added {}
  set ::resized {}
  set ::moved {}
  set touched_nets {}
  foreach inst [$::block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set name [$inst getName]
    if {![info exists ::start_master($name)]} {
      lappend ::added $name
    } elseif {[[$inst getMaster] getName] ne $::start_master($name)} {
      lappend ::resized $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $::start_place($name)} {
      lappend ::moved $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  set ::removed 0
  foreach name [array names ::start_master] {
    if {[$::block findInst $name] eq "NULL"} {
      incr ::removed
    }
  }
  return $touched_nets
}
set touched_nets [changed_cells]

# The wires of every touched net are removed, so that the router draws them anew from their pins.
set destroyed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched: [dict size $touched_nets], wires removed: $destroyed"

global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# clock slew on the routed B0
# The rounds above read A0's wires without the vias' resistance, and the router draws the nets of the
# resized drivers anew, so a load far from its driver can still end over the limit. Each round here
# reads the routed layout again with the vias counted, takes the drivers of clock pins within the
# margin one size up, and routes only their nets again, every other cell locked.
set clock_resized_routed {}
for {set round 0} {$round < $clock_routed_rounds} {incr round} {
  extract_with_vias $report_dir/routed_$round.spef
  set drivers [clock_drivers_near_limit]
  if {![llength $drivers]} {
    break
  }
  global_route -start_incremental
  set round_resized [resize_clock_drivers $drivers]
  if {![llength $round_resized]} {
    global_route -end_incremental
    break
  }
  lappend clock_resized_routed {*}$round_resized
  set locked {}
  foreach inst [$block getInsts] {
    if {[is_standard_cell $inst] && [$inst getPlacementStatus] eq "PLACED"
        && [lsearch -exact $round_resized [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach name $round_resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock round $round on the routed layout: [llength $round_resized] drivers resized, [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc_clock_$round.rpt -verbose 1
}
set clock_resized_routed [lsort -unique $clock_resized_routed]
puts "clock drivers resized after routing: [llength $clock_resized_routed]"
set clock_resized [lsort -unique [concat $clock_resized $clock_resized_routed]]
changed_cells
flow_hook eco_b0_done

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# change count and hold-buffer area against the limits
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match $hold_buffer_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set start_cells [array size start_master]
set changed [expr {[llength $added] + [llength $resized] + [llength $moved] + $removed}]
set changed_pct [expr {100.0 * $changed / $start_cells}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set added_hold 0
foreach name $added {
  if {[string match $hold_buffer_pattern $name]} {
    incr added_hold
  }
}
set report [open $eco_dir/changes.rpt w]
puts $report "standard cells in A0         $start_cells"
puts $report "added                        [llength $added] ($added_hold hold buffers)"
puts $report "resized                      [llength $resized] ([llength $clock_resized] clock drivers)"
puts $report "moved                        [llength $moved]"
puts $report "removed                      $removed"
puts $report [format "changed                      %d (%.2f%%, limit %g%%)" $changed $changed_pct $changed_cells_max_pct]
puts $report "standard cells in B0         $cells, [format %.1f $cell_area] um2"
puts $report [format "hold buffers                 %d, %.1f um2 (%.2f%%, limit %g%%)" \
  $hold_cells $hold_area $hold_pct $hold_buffer_max_pct]
close $report
puts [read [open $eco_dir/changes.rpt]]
set report [open $eco_dir/changed_cells.txt w]
foreach kind {added resized moved} {
  foreach name [lsort [set $kind]] {
    puts $report "$kind $name"
  }
}
close $report

# B0 views
# The database and DEF are written before the extraction, which drops the router's patches.
write_db $eco_dir/$top.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells $filler_masters $eco_dir/$top.v
extract_for_scenes $eco_dir/$top.spef
count_violations $eco_dir/violations_b0.rpt
write_stage_reports $report_dir [lmap scene $scenes {lindex $scene 0}]

# An ECO over its limits, or with a clock pin over its transition limit with the vias counted,
# leaves no database, so that make builds no GDS from it.
extract_with_vias $report_dir/b0_vias.spef
set clock_misses [clock_slew_misses]
set report [open $eco_dir/clock_slew_b0.rpt w]
puts $report "clock pins over their transition limit, with the vias' resistance: [llength $clock_misses]"
foreach miss $clock_misses {
  puts $report [format "%-10s %-50s limit %.2f ps, %.2f ps" {*}$miss]
}
close $report
puts [read [open $eco_dir/clock_slew_b0.rpt]]
if {$changed_pct > $changed_cells_max_pct || $hold_pct > $hold_buffer_max_pct} {
  file delete $eco_dir/$top.odb
  error [format "B0 ECO over its limits: %.2f%% of cells changed, hold buffers %.2f%% of cell area" $changed_pct $hold_pct]
}
if {[llength $clock_misses]} {
  file delete $eco_dir/$top.odb
  error "B0 ECO: [llength $clock_misses] clock pins over their transition limit (build/ivr_b0/clock_slew_b0.rpt)"
}
