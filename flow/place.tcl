source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings place
source_settings scan

# scan_en is held low and left untouched through global placement, whose timing repairs would
# string the enable's thousands of loads into long chains of buffers. Its tree is built with the
# scan chains.
set ::flow_scan_free 0
open_stage scan_swap
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
flow_hook place_setup

# port registers
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match $::clock_gate_masters [$master getName]]}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the register that drives a net through at most count cells of one input
proc register_behind {net count} {
  for {set step 0} {$step <= $count && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A reset synchronizer's register is cleared or set straight from an input port.
proc reset_register {inst} {
  foreach iterm [signal_inputs $inst] {
    if {[[$iterm getMTerm] getName] in [list $::register_data_pin $::scan_data_pin $::scan_enable_pin]} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  return 0
}

# Registers whose data pin an input port reaches through at most one cell of one input, each with
# that cell.
proc input_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq $::register_data_pin} {
        lappend found [list $inst]
      }
    } elseif {[llength [signal_inputs $inst]] == 1 && [$inst getFirstOutput] ne "NULL"} {
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        set register [$load getInst]
        if {[$load isInputSignal] && [is_register $register] && [[$load getMTerm] getName] eq $::register_data_pin} {
          lappend found [list $register $inst]
        }
      }
    }
  }
  return $found
}

# The register that drives an output port through at most two cells of one input and the reset
# gate of its handshake, with those cells. A reset synchronizer that drives a port alone stays with
# its reset tree. A port tied to a constant gets the cells behind it, without a register.
proc output_register {net} {
  set cells {}
  set singles 0
  set gated 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [expr {[reset_register $inst] ? {} : [list [concat [list $inst] $cells]]}]
    }
    set inputs [signal_inputs $inst]
    if {![llength $inputs]} {
      return [expr {[llength $cells] ? [list $cells] : {}}]
    }
    if {[llength $inputs] == 1 && $singles < 2} {
      incr singles
      lappend cells $inst
      set net [[lindex $inputs 0] getNet]
      continue
    }
    if {[llength $inputs] != 2 || $gated} {
      return {}
    }
    set gated 1
    lappend cells $inst
    lassign $inputs first second
    set net NULL
    foreach {reset other} [list $first $second $second $first] {
      set register [register_behind [$reset getNet] $::reset_tree_depth]
      if {$register ne "" && [reset_register $register]} {
        set net [$other getNet]
        break
      }
    }
  }
  return {}
}

# Every register that takes an input port or drives an output port is put on the free sites nearest
# its pin and locked, so that placement builds around it, and so are the cells between it and the
# pin. A register with no free site within reach is left to placement. The first register of every
# port is placed before the second of any.
set port_cells {}
if {$port_register_reach > 0} {
  set block [ord::get_db_block]
  init_pin_sites
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [input_registers $net]
    } else {
      set found [output_register $net]
    }
    set rank 0
    foreach cells $found {
      lappend queue [list $rank [$bterm getName] $bterm $cells]
      incr rank
    }
  }
  set report [open $build_dir/place/port_registers.rpt w]
  set registers 0
  set far 0
  set taken {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $queue]] {
    lassign $item rank port bterm cells
    set register [lindex $cells 0]
    if {[dict exists $taken [$register getName]]} {
      continue
    }
    if {[is_register $register]} {
      incr registers
    }
    lassign [pin_point $bterm] x y
    set reach [ord::microns_to_dbu $port_register_reach]
    foreach inst $cells {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      dict set taken [$inst getName] 1
      set distance [take_pin_site $inst $x $y $reach]
      if {$distance < 0} {
        break
      }
      $inst setPlacementStatus LOCKED
      lappend port_cells $inst
      if {$inst eq $register} {
        puts $report "$port [$inst getName] [format %.2f [ord::dbu_to_microns $distance]] um"
      }
    }
    if {$distance < 0 && $inst eq $register} {
      puts $report "$port [$register getName] beyond [format %.1f $port_register_reach] um, left to placement"
      incr far [is_register $register]
    }
  }
  set summary "port registers $registers, beside their pins [expr {$registers - $far}], left to placement $far,\
 other cells beside the pins [expr {[llength $port_cells] - $registers + $far}]"
  puts $report $summary
  close $report
  puts $summary
}

# Timing-driven placement weights the nets by slack but leaves the netlist alone. Its own repair
# ran at an overflow of 0.5, buffered wires that legal placement then shortened, and left about
# 25,000 inverters and buffers that no later stage took out.
global_placement -timing_driven -density $place_density -random_seed $place_seed -keep_resize_below_overflow 0
foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}

flow_hook place_done
estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage place
write_verilog $build_dir/place/$top.v
