set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings eco_c0.tcl]

set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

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

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
flow_hook eco_c0_setup
global_route -start_incremental

# the patch: spare cells connected in place, as the assignment wrote it
set c0_registers {}
source $::env(ECO_EDITS)
puts "nets touched: [llength $c0_touched]"

# Transition repair with spare buffers alone. A net of the patch whose pins break the limit gets a
# free spare buffer, which takes over the patch's loads on that net; the loads of B0 stay where they
# are, so a net of B0 keeps its timing but for one buffer input.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match $::spare_tie_net_pattern [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set patch_cells {}
foreach inst [$block getInsts] {
  if {([string match $spare_pattern [$inst getName]] && ![spare_is_free $inst])
      || [lsearch -exact [lmap row $c0_registers {lindex $row 1}] [$inst getName]] >= 0} {
    dict set patch_cells [$inst getName] 1
  }
}
foreach row $c0_registers {
  dict set patch_cells [lindex $row 0] 1
}
set spare_buffers_used {}
for {set round 0} {$round < $slew_repair_rounds} {incr round} {
  estimate_parasitics -placement
  report_check_types -max_slew -violators > $report_dir/slew_round_$round.rpt
  set nets {}
  set handle [open $report_dir/slew_round_$round.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
      set slash [string last / $pin]
      set net NULL
      if {$slash > 0} {
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $handle
  set repaired 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [dict exists $patch_cells $load]
          && [lsearch -exact [lmap row $spare_buffers_used {lindex $row 0}] $load] < 0} {
        lappend loads $iterm
      }
    }
    if {![llength $loads] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set others [expr {[llength [$net getITerms]] - 1 - [llength $loads] + [llength [$net getBTerms]]}]
    # the buffer stands by the driver where B0 loads stay on the net, else between driver and loads
    lassign [location_um [$driver getInst]] dx dy
    set lx 0.0
    set ly 0.0
    foreach iterm $loads {
      lassign [location_um [$iterm getInst]] x y
      set lx [expr {$lx + $x / [llength $loads]}]
      set ly [expr {$ly + $y / [llength $loads]}]
    }
    if {!$others} {
      set dx [expr {($dx + $lx) / 2.0}]
      set dy [expr {($dy + $ly) / 2.0}]
    }
    set best NULL
    set best_distance 1e9
    foreach inst [$block getInsts] {
      if {![string match $spare_pattern [$inst getName]] || [lsearch -exact $spare_buffer_masters [[$inst getMaster] getName]] < 0
          || ![spare_is_free $inst]} {
        continue
      }
      lassign [location_um $inst] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $inst
      }
    }
    if {$best eq "NULL" || $best_distance > $spare_buffer_reach} {
      continue
    }
    set name [$best getName]
    set buffered [odb::dbNet_create $block c0_slew${round}_[$net getName]]
    foreach iterm $loads {
      set inst [[$iterm getInst] getName]
      c0_connect $inst [[$iterm getMTerm] getName] $buffered
    }
    c0_connect $name A $net
    c0_connect $name Y $buffered
    dict set patch_cells $name 1
    lappend spare_buffers_used [list $name [$net getName] [llength $loads] [format %.1f $best_distance]]
    incr repaired
  }
  puts "c0: slew round $round, [llength $nets] nets over the limit, $repaired buffered"
  if {!$repaired} {
    break
  }
}
set report [open $eco_dir/slew_buffers.txt w]
foreach row $spare_buffers_used {
  puts $report [join $row " "]
}
close $report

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
set report [open $eco_dir/nets_rerouted.txt w]
puts $report [join [lsort $c0_touched] \n]
close $report
set report [open $eco_dir/registers.txt w]
foreach row $c0_registers {
  puts $report [join $row " "]
}
close $report

global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
flow_hook eco_c0_done
global_connect

# C0 views
write_db $eco_dir/$top.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells $filler_masters $eco_dir/$top.v
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $eco_dir/$top.spef
read_spef $eco_dir/$top.spef
write_stage_reports $report_dir $repair_corners
