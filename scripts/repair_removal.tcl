source [file join [file dirname [info script]] .. flow common.tcl]

# Takes out the cells listed in REMOVE, one group a line (a buffer, or the first and last inverter of
# a pair), joins their loads to the net ahead of them and times the result. The joined nets have no
# extracted parasitics, and extracted and estimated nets side by side give no fair figure, so every
# net is estimated from the placement, in the run without removals too.
set stage $::env(STAGE)
set ::clock_tree_built 1
open_stage $stage {SS FF}
set block [ord::get_db_block]

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set removed 0
set skipped 0
set groups [open $::env(REMOVE)]
while {[gets $groups line] >= 0} {
  set first [$block findInst [lindex $line 0]]
  set last [$block findInst [lindex $line end]]
  set input_net [[lindex [signal_pins $first input] 0] getNet]
  set output_net [[lindex [signal_pins $last output] 0] getNet]
  if {[llength [$output_net getBTerms]]} {
    incr skipped
    continue
  }
  set inner {}
  if {$first ne $last} {
    set inner [[lindex [signal_pins $first output] 0] getNet]
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  foreach inst [lsort -unique [list $first $last]] {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net [concat $inner [list $output_net]] {
    odb::dbNet_destroy $net
  }
}
close $groups

estimate_parasitics -placement
set report [open $::env(OUT) w]
puts $report "removed $removed cells, skipped $skipped groups on ports"
foreach corner {SS FF} {
  puts $report [format "%s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $report "slew violations [sta::max_slew_violation_count] capacitance violations [sta::max_capacitance_violation_count]"
if {[info exists ::env(ENDPOINTS)]} {
  set endpoints [open $::env(ENDPOINTS)]
  while {[gets $endpoints line] >= 0} {
    lassign $line name terminal
    set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm $terminal]]
    puts $report [format "%s/%s %.1f" $name $terminal [get_property $pin slack_max]]
  }
  close $endpoints
}
close $report
