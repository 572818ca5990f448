set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings route
source_settings eco_c0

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
# The repair acts below the limit, by the margin that the flow's extraction reads under sign-off's.
set_max_transition $slew_repair_limit [current_design]

proc location_um {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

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

proc drive_resistance {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      return [get_property $pin drive_resistance]
    }
  }
  error "c0 repair: [$inst getName] has no output"
}

# wire and pin load of a set of places, by half perimeter, in fF
proc load_estimate {places pins} {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$length * $::slew_wire_capacitance + $pins * $::slew_pin_capacitance}]
}

# The spares and their tie nets are dont_touch, which holds off every edit, so it is lifted for the
# change and set again.
set touched {}
proc connect {inst pin net} {
  set cell [$::block findInst $inst]
  set iterm [$cell findITerm $pin]
  set held_cell [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_net
  }
  $iterm connect $net
  $cell setDoNotTouch $held_cell
  dict set ::touched [$net getName] 1
}

# cells of the patch: spares in use and the new registers
set patch_cells {}
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && ![spare_is_free $inst]} {
    dict set patch_cells [$inst getName] 1
  }
}
set handle [open $::env(ECO_REGISTERS)]
foreach line [split [read $handle] \n] {
  if {[llength $line]} {
    dict set patch_cells [lindex $line 0] 1
  }
}
close $handle

# free drivers: a spare buffer, or a spare INVx2 behind an inverting reader of the same cluster (an
# INVx1, or a NAND2 or NOR2 with its inputs joined), which drives as the INVx2 does
set drivers {}
set pair_drivers {}
set pair_readers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $spare_pattern $name] || ![spare_is_free $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $spare_buffer_masters $master] >= 0} {
    lappend drivers [list [list $inst] {*}[location_um $inst] [drive_resistance $inst]]
  } elseif {![regexp {^spare_(\d+)_} $name -> cluster]} {
    continue
  } elseif {$master eq $spare_pair_driver} {
    dict lappend pair_drivers $cluster $inst
  } elseif {[set rank [lsearch -exact $spare_pair_readers $master]] >= 0} {
    dict lappend pair_readers $cluster [list $rank $name $inst]
  }
}
dict for {cluster members} $pair_drivers {
  if {![dict exists $pair_readers $cluster]} {
    continue
  }
  set readers [lsort -index 1 [dict get $pair_readers $cluster]]
  set readers [lsort -integer -index 0 $readers]
  set output [lindex $members 0]
  set input [lindex $readers 0 2]
  lappend drivers [list [list $input $output] {*}[location_um $output] [drive_resistance $output]]
}

# nets with a transition over the limit, from the extracted layout
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
report_check_types -max_slew -violators > $report_dir/slew_before.rpt
set nets {}
set handle [open $report_dir/slew_before.rpt]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)/(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name pin]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    continue
  }
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
close $handle

# Each net is judged as drive resistance times its estimated load, and the worst is served first.
# The loads of B0 stay on the net, so a net of B0 keeps its timing but for one buffer input.
set wanted {}
foreach net $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
    puts "c0 repair: net [$net getName] has no driver to relieve"
    continue
  }
  set loads {}
  set kept [list [location_um [$driver getInst]]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $patch_cells [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } else {
      lappend kept [location_um [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend kept [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  if {![llength $loads]} {
    puts "c0 repair: net [$net getName] has no load of the patch"
    continue
  }
  set load_places [lmap iterm $loads {location_um [$iterm getInst]}]
  set resistance [drive_resistance [$driver getInst]]
  set pins [expr {[llength $kept] - 1}]
  set now [expr {$resistance * [load_estimate [concat $kept $load_places] [expr {$pins + [llength $loads]}]]}]
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set slack [expr {min([get_property $driver_pin slack_max_rise], [get_property $driver_pin slack_max_fall])}]
  lappend wanted [list $now $net $loads $kept $load_places $resistance $pins $slack]
}

# A free driver is judged by the slower of the two nets that it leaves.
set used {}
foreach item [lsort -real -decreasing -index 0 $wanted] {
  lassign $item now net loads kept load_places resistance pins slack
  set best -1
  set best_cost $now
  set index -1
  foreach candidate $drivers {
    incr index
    lassign $candidate cells x y candidate_resistance
    set first [expr {$resistance * [load_estimate [concat $kept [list [list $x $y]]] [expr {$pins + 1}]]}]
    set second [expr {$candidate_resistance * [load_estimate [concat [list [list $x $y]] $load_places] [llength $loads]]}]
    set cost [expr {max($first, $second)}]
    # the delay that the spare adds, as intrinsic delay plus 0.7 RC of the two nets against the one
    set intrinsic [expr {[llength $cells] == 1 ? $spare_buffer_delay : $spare_pair_delay}]
    set added [expr {$intrinsic + 0.7 * ($first + $second - $now)}]
    if {$added > $slack - $setup_margin} {
      continue
    }
    if {$cost < $best_cost * $spare_buffer_gain} {
      set best_cost $cost
      set best $index
    }
  }
  if {$best < 0} {
    puts "c0 repair: net [$net getName] left, [format %.1f $now] ps by estimate, slack [format %.1f $slack] ps, no free driver helps"
    continue
  }
  set cells [lindex $drivers $best 0]
  set drivers [lreplace $drivers $best $best]
  set buffered [odb::dbNet_create $block c0_slew$::env(ECO_PASS)_[$net getName]]
  foreach iterm $loads {
    connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $buffered
  }
  if {[llength $cells] == 1} {
    set name [[lindex $cells 0] getName]
    connect $name A $net
    connect $name Y $buffered
  } else {
    lassign [lmap cell $cells {$cell getName}] first second
    set middle [odb::dbNet_create $block c0_slew$::env(ECO_PASS)_[$net getName]_inverted]
    foreach iterm [[lindex $cells 0] getITerms] {
      if {[$iterm isInputSignal]} {
        connect $first [[$iterm getMTerm] getName] $net
      }
    }
    connect $first Y $middle
    connect $second A $middle
    connect $second Y $buffered
  }
  foreach cell $cells {
    lappend used [list [$cell getName] [$net getName] [llength $loads] [format %.1f $now] [format %.1f $best_cost]]
  }
}
puts "c0 repair: [llength $nets] nets over the limit, [llength $used] spare cells taken"

# nothing may be added, removed, resized or moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "c0 repair: cell $name was added, resized or moved"
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  error "c0 repair: a cell was removed"
}

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open $eco_dir/slew_buffers.txt w]
foreach row $used {
  puts $report [join $row " "]
}
close $report
set report [open $eco_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report $name
}
close $report
write_def $eco_dir/edited.def
