source [file join [file dirname [info script]] common.tcl]

# B0 at the slow corner, as sign-off times it
set ::clock_tree_built 1
read_libraries {SS}
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

proc latest {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {$arrival ne "" && $arrival > $worst} {
        set worst $arrival
      }
    }
  }
  return $worst
}

# An input port is read behind its port buffer and an old output value at its port buffer's input,
# so both are timed at that buffer's input pin.
# A register that C0 adds has no arrival in B0 and takes the median of the registers that B0 has.
set arrivals {}
set new_registers {}
set register_arrivals {}
set handle [open $::env(EDGES)]
foreach line [split [read $handle] \n] {
  if {![llength $line]} {
    continue
  }
  lassign $line edge kind name pin
  switch $kind {
    port {
      set pins [get_pins -of_objects [get_nets -of_objects [get_ports $name]]]
    }
    output {
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $name]]]]
      set pins [get_pins -of_objects $buffer -filter "direction == input"]
    }
    default {
      set pins [get_pins -quiet $name/$pin]
      if {![llength $pins]} {
        lappend new_registers $edge
        continue
      }
    }
  }
  if {![llength $pins]} {
    error "c0 arrivals: no pin for $line"
  }
  dict set arrivals $edge [latest $pins]
  if {$kind eq "register"} {
    lappend register_arrivals [latest $pins]
  }
}
close $handle
set register_arrivals [lsort -real $register_arrivals]
foreach edge $new_registers {
  dict set arrivals $edge [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
}
set out [open $::env(ARRIVALS) w]
dict for {edge arrival} $arrivals {
  puts $out "$edge [format %.1f $arrival]"
}
close $out
