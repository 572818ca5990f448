set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings eco_c0

set eco_dir $::env(ECO_BUILD)

set ::clock_tree_built 1
read_libraries $repair_corners
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
read_sdc $::env(SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# A new register joins the nearest leaf of its clock's ungated tree whose arrival lies within a
# window of the leaves' median, so that a register on a port path stays near the mean arrival that
# the port budgets count from.
proc leaf_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return 0
}

proc c0_nearest_leaf {clock x y} {
  set leaves {}
  foreach inst [$::block getInsts] {
    if {[string match [format $::leaf_buffer_format $clock] [$inst getName]]} {
      lappend leaves [list $inst [leaf_arrival $inst]]
    }
  }
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set best NULL
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {abs($arrival - $median) > $::leaf_window} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs([ord::dbu_to_microns $ix] - $x) + abs([ord::dbu_to_microns $iy] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "c0: no leaf buffer of $clock"
  }
  puts "c0: $clock leaf [$best getName] at [format %.1f $best_distance] um, arrival [format %.1f [leaf_arrival $best]] ps, median [format %.1f $median] ps"
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "c0: leaf buffer [$best getName] drives no net"
}

# start: every standard cell's master and place
array set start_master {}
array set start_place {}
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst]} {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# the patch: spare cells connected in place, as the assignment wrote it
set c0_registers {}
source $::env(ECO_EDITS)
puts "nets touched: [llength $c0_touched]"

# Nothing may be added, removed, resized or moved. The new registers are spares under new names.
set spare_name {}
foreach row $c0_registers {
  dict set spare_name [lindex $row 0] [lindex $row 1]
}
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $spare_name $name]} {
    set name [dict get $spare_name $name]
  }
  if {![info exists start_master($name)] || [[$inst getMaster] getName] ne $start_master($name)
      || [list {*}[$inst getLocation] [$inst getOrient]] ne $start_place($name)} {
    error "c0: cell $name was added, resized or moved"
  }
}
if {[array size start_master] != [llength [lmap inst [$block getInsts] {expr {[is_standard_cell $inst] ? 1 : [continue]}}]]} {
  error "c0: a cell was removed"
}

# The wires of every touched net are removed, so that the router draws them anew from their pins.
set destroyed 0
foreach name $c0_touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires removed: $destroyed"
set report [open $eco_dir/touched.txt w]
puts $report [join [lsort $c0_touched] \n]
close $report
set report [open $eco_dir/registers.txt w]
foreach row $c0_registers {
  puts $report [join $row " "]
}
close $report
write_def $eco_dir/edited.def
