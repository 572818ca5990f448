# Transition at every clock pin against the limit that the constraints set on clock paths
# (set_max_transition -clock_path), in one mode at one corner, on given parasitics.
# In: PLATFORM_DIR, CORNER, DESIGN (a DEF), SDC, SPEF, MODE, THREADS. Out: one verdict line,
# "clock_slew: MODE CORNER: PASS|FAIL, ...", and the pins over the limit above it.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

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
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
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
  set net [pin_net $pin]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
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
