# The shift mode is timed in scenes of its own from here on, as sign-off times it, so the
# functional mode holds scan_en low. In the functional mode the two clocks are asynchronous, and
# the scan output paths from apb_clk flops to core_clk outputs are timed in the shift mode alone.
set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings route
source_settings route_eco

set ::clock_tree_built 1
read_libraries $repair_corners
read_db $build_dir/route/$top.odb
source $platform_dir/setRC.tcl
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set scenes $repair_corners
foreach corner $repair_corners {
  set libraries $macro_libraries
  foreach library [get_libs *_${corner}_*] {
    lappend libraries [get_name $library]
  }
  define_scene ${corner}_shift -mode shift -liberty $libraries
  lappend scenes ${corner}_shift
}
read_spef $build_dir/route/$top.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]
set report_dir $build_dir/route_eco
file mkdir $report_dir

set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $trunk_rule} {
    lappend trunk_nets [$net getName]
  }
}
flow_hook route_eco_setup

remove_fillers
global_route -start_incremental

# port buffers
# Every port meets a buffer alone. An input gets one in front of its loads; an output gets one
# behind its driver, and the driver keeps its other loads. An output whose net also feeds other
# cells, as a sign bit copied to the bits above it does, gets a buffer too, because the timing
# views would otherwise time those copies at this port's load.
set port_report [open $report_dir/port_buffers.rpt w]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp $port_buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isInputSignal]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$index -net_name port_net_$index]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver_net [[$buffer findITerm A] getNet]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $driver_net
      }
    }
  }
  puts $port_report "[$bterm getName] [$bterm getIoType] [$buffer getName]"
  incr index
}
close $port_report
puts "port buffers: $index"

# repair of what the buffers moved
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
if {[llength $hold_branch_cells]} {
  repair_hold_branches $hold_margin $hold_branch_reserve $setup_margin $hold_branch_cells \
    $hold_branch_drive_cell $hold_branch_max_slew hold_branch_eco $report_dir/hold_branches.rpt
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# second repair on the routed wires
# Detailed routing can undo a repair that the global routes judged, where it takes a wire around
# a macro or through a crowded pin area. The routed design is extracted, and where a slew or
# capacitance limit is then missed it is repaired once more on those parasitics and routed again.
if {$routed_repair} {
  extract_parasitics -ext_model_file $platform_dir/$extraction_rules
  write_spef $report_dir/routed.spef
  read_spef $report_dir/routed.spef
  set missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "routed repair: $missed slew and capacitance misses after detailed routing"
  if {$missed > 0} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  }
}
flow_hook route_eco_done

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage route_eco
write_verilog -remove_cells $filler_masters $build_dir/route_eco/$top.v
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $build_dir/route_eco/$top.spef
read_spef $build_dir/route_eco/$top.spef
write_stage_reports $report_dir $scenes
