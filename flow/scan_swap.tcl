source [file join [file dirname [info script]] common.tcl]
source_settings scan

open_stage pdn
flow_hook scan_swap_setup

# Scan cells have two more pins than the plain flops, so each flop is rebuilt under its own name
# rather than swapped in place.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"
        && ![string match $clock_gate_masters $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $excluded_flops {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept "$name $master_name"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set scan_master [[ord::get_db] findMaster [format $scan_master_format $drive $vt]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm $scan_enable_pin] connect $scan_enable

  # SI is tied to the flop's own output until the chains are stitched after placement, so that it
  # draws the flop nowhere and adds no high-fanout net.
  set output_net [[$inst findITerm $scan_output_pin] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_scan_tie]
    [$inst findITerm $scan_output_pin] connect $output_net
  }
  [$inst findITerm $scan_data_pin] connect $output_net
  dict incr swapped [$scan_master getName]
}

# Synthesis ties the test enable of the clock gates that it adds low, so each gate is moved onto
# scan_en here, which opens it during shift.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[string match $clock_gate_masters [[$inst getMaster] getName]]} {
    set test_pin [$inst findITerm $clock_gate_test_pin]
    if {[$test_pin getNet] ne $scan_enable} {
      $test_pin disconnect
      $test_pin connect $scan_enable
      incr moved_gates
    }
  }
}
global_connect

# swap record
set total 0
set report [open $build_dir/scan_swap/scan_swap.rpt w]
dict for {master count} $swapped {
  puts $report "$master $count"
  incr total $count
}
puts $report "scan flops $total"
puts $report "flops left out [llength $kept]"
puts $report "clock gates moved onto $scan_enable_port $moved_gates"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report
puts "scan flops: $total, flops left out: [llength $kept], clock gates moved onto $scan_enable_port: $moved_gates"

flow_hook scan_swap_done
save_stage scan_swap
