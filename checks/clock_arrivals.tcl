set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN)
set out $::env(OUT)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# libraries of the corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
  }
}
# the macros have a typical view only
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# design
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  read_verilog $design
  link_design $::env(TOP)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals are nominal. The OCV derates of the constraints would stretch the late arrival of
# every sink by 5% and hide the tree's own insertion and spread.
unset_timing_derate

# parasitics
set parasitics "estimated"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} elseif {[file extension $design] eq ".def"} {
  source $platform_dir/setRC.tcl
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
} else {
  set parasitics "no wire"
}

# macros and clock gates
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    dict set macros [$inst getId] 1
  }
}

proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

proc clock_names {pin} {
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

set table [open $out w]
puts $table "kind\tclock\tpin\tearly_ps\tlate_ps\tport"

# sinks of every clock: register and macro clock pins
set registers {}
set clock_cells {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set id [[sta::sta_to_db_inst $instance] getId]
  if {[dict exists $macros $id]} {
    continue
  }
  if {[drives_clock $instance]} {
    dict set clock_cells $id 1
    continue
  }
  dict lappend registers $id $pin
  foreach clock [clock_names $pin] {
    puts $table "register\t$clock\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]\t"
  }
}
foreach instance [get_cells *] {
  if {![dict exists $macros [[sta::sta_to_db_inst $instance] getId]]} {
    continue
  }
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    foreach clock [clock_names $pin] {
      puts $table "macro\t$clock\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]\t"
    }
  }
}

# first and last registers of every port path, found by walking the netlist through
# combinational cells
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set id [$inst getId]
      if {[dict exists $::registers $id]} {
        dict set found $id 1
      } elseif {![$inst isBlock] && ![dict exists $::clock_cells $id]} {
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set skipped [split $::env(PORT_EXCLUDE)]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set found [port_registers $bterm]
  foreach instance $found {
    foreach pin [dict get $registers $instance] {
      foreach clock [clock_names $pin] {
        puts $table "port\t$clock\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]\t$name"
      }
    }
  }
  if {[llength $found] == 0} {
    puts $table "unregistered\t\t\t\t\t$name"
  }
}
close $table
puts "clock arrivals at $corner with $parasitics parasitics written to $out"
