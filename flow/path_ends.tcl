source [file join [file dirname [info script]] common.tcl]

# Every endpoint below the given slack, with its worst path's start, at the slow corner of a placed
# stage and in the functional mode as sign-off reads it.
set ::flow_scan_free 0
open_stage $::env(PATH_STAGE)
estimate_parasitics -placement

set limit $::env(PATH_SLACK_PS)
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set out [open $::env(PATH_ENDS) w]
puts $out "slack_ps\tstart\tend\tgroup"
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set group [get_property [get_property $end endpoint_clock] full_name]
  puts $out "[format %.1f [get_property $end slack]]\t$start\t$finish\t$group"
}
close $out
puts "path_ends: [llength $ends] endpoints below $limit ps"
