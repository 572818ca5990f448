set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN)
set bound $::env(BOUND_PS)
set report $::env(REPORT)
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

proc fail {message} {
  puts "reset_paths: FAIL, $message"
  exit 1
}

# libraries of the corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# design and parasitics
set parasitics "without wires"
if {[file extension $design] eq ".odb"} {
  read_db $design
  set ::clock_tree_built 1
} else {
  read_verilog $design
  if {[catch {link_design $::env(TOP)} message]} {
    fail "$design does not link: $message"
  }
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "$::env(SDC) does not read: $message"
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "with extracted parasitics"
}

# The timer leaves the clear and preset arcs of the flops out unless told, and the assertion of
# either reset reaches its handshake outputs through the synchronizers' clear pins alone.
set sta_preset_clear_arcs_enabled 1

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# every reset to each of its handshake outputs, from the reset's fall to the output's fall
set rows {}
set over {}
set worst {}
set handle [open $report w]
foreach entry $::env(HANDSHAKES) {
  lassign [split $entry =] reset outputs
  foreach output [split $outputs ,] {
    if {[get_ports -quiet $reset] eq "" || [get_ports -quiet $output] eq ""} {
      close $handle
      fail "no port $reset or $output in $design"
    }
    set paths [find_timing_paths -fall_from [get_ports $reset] -fall_to [get_ports $output] \
      -path_delay max -unconstrained -group_path_count 1]
    if {[llength $paths] == 0} {
      close $handle
      fail "no path from the fall of $reset to the fall of $output"
    }
    set path [lindex $paths 0]
    set delay [get_property $path arrival]

    # the register pin that the path enters, normally the synchronizer's clear pin
    set entry_pin "no register"
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && [dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        set entry_pin [get_full_name $pin]
        break
      }
    }

    set line [format "%-12s %-15s %8.1f ps  bound %s ps  margin %8.1f ps  through %s" \
      $reset $output $delay $bound [expr {$bound - $delay}] $entry_pin]
    puts "reset_paths: $line"
    puts $handle $line
    lappend rows $line
    if {$delay > $bound} {
      lappend over "$reset to $output [format %.1f $delay] ps"
    }
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay "$reset to $output"]
    }
  }
}

close $handle
foreach entry $::env(HANDSHAKES) {
  lassign [split $entry =] reset outputs
  report_checks -fall_from [get_ports $reset] -fall_to [get_ports [split $outputs ,]] -path_delay max \
    -unconstrained -group_path_count 100 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    >> $report
}

set count [llength $rows]
if {$count == 0} {
  fail "no handshake output named"
}
if {[llength $over]} {
  fail "[llength $over] of $count paths over $bound ps at $corner $parasitics: [join $over {, }]"
}
puts [format "reset_paths: PASS, %d paths within %s ps at %s %s, worst %.1f ps (%s)" \
  $count $bound $corner $parasitics {*}$worst]
