# Transition at every clock pin against the limit that the constraints set on clock paths
# (set_max_transition -clock_path), in one mode at one corner, on given parasitics.
# In: PLATFORM_DIR, FLOW_BUILD, TOP, CORNER, DESIGN (a DEF), SDC, SPEF, MODE, REPORT, THREADS.
# Out: one verdict line, "clock_slew: MODE CORNER: PASS|FAIL, ...", and the pins over the limit above
# it.

# the kit's views of the one corner, as the layout stages read them
source [file join [file dirname [info script]] .. flow common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
read_libraries [list $corner]
read_physical
read_def $::env(DESIGN)
set block [ord::get_db_block]

# the clock-path limit as the constraints write it; every clock pin must be judged against it or a
# lower limit of Liberty's
set handle [open $::env(SDC)]
set sdc_text [read $handle]
close $handle
if {![regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $sdc_text -> clock_limit]} {
  puts "clock_slew: $mode $corner: FAIL, $::env(SDC) sets no clock-path transition limit"
  exit 1
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# pins and ports on nets of type CLOCK, by the names that the slew report gives them, which have
# no escapes before brackets and other marks
set clock_pin_names [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set clock_pin_names [string map {\\ {}} $name] 1
  }
  foreach bterm [$net getBTerms] {
    dict set clock_pin_names [string map {\\ {}} [$bterm getName]] 1
  }
}

# every pin with a slew limit, worst first; a clock pin is one on a net of type CLOCK
set report $::env(REPORT)
report_check_types -max_slew -max_count 10000000 > $report
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set clock_pins 0
set over {}
set worst {}
set unread 0
set clock_pins_read [dict create]
set above_limit {}
set in_table 0
foreach line $lines {
  if {[regexp {^-{20,}} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
    incr unread
    puts "clock_slew: unread line: $line"
    continue
  }
  if {![dict exists $clock_pin_names $pin]} {
    continue
  }
  dict set clock_pins_read $pin 1
  incr clock_pins
  if {$limit > $clock_limit + 1e-6} {
    lappend above_limit [list $pin $limit]
  }
  if {![llength $worst] || $value > [lindex $worst 1]} {
    set worst [list $pin $value $limit]
  }
  if {$slack < 0} {
    lappend over [list $pin $value $limit]
  }
}

set head "clock_slew: $mode $corner:"
if {$unread} {
  puts "$head FAIL, $unread lines of the slew report unread"
  exit 1
}
if {!$clock_pins} {
  puts "$head FAIL, no clock pin with a slew limit in the report"
  exit 1
}
# every pin of a clock net must have been read, so that no name that the report writes otherwise
# goes uncounted
set missing [lmap name [dict keys $clock_pin_names] {
  expr {[dict exists $clock_pins_read $name] ? [continue] : $name}
}]
if {[llength $missing]} {
  puts "$head FAIL, [llength $missing] of [dict size $clock_pin_names] clock pins are not in the slew report, such as [lindex $missing 0]"
  exit 1
}
if {[llength $above_limit]} {
  puts [format "$head FAIL, %d clock pins judged against more than the constraints' %.2f ps, such as %s at %.2f" \
    [llength $above_limit] $clock_limit {*}[lindex $above_limit 0]]
  exit 1
}
foreach row $over {
  puts [format "clock_slew:   over: %s %.2f ps (at most %.2f)" {*}$row]
}
set summary [format "%d of %d clock pins over; worst %s %.2f ps (at most %.2f)" \
  [llength $over] $clock_pins {*}$worst]
if {[llength $over]} {
  puts "$head FAIL, $summary"
  exit 1
}
puts "$head PASS, $summary"
