source [file join [file dirname [info script]] common.tcl]
source_settings floorplan
source_settings cts

open_stage detail_place $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
flow_hook cts_setup

# clock gates on SLVT, like the rest of the tree
foreach inst [$block getInsts] {
  if {[regexp $clock_gate_pattern [[$inst getMaster] getName] -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster [format $clock_gate_format $drive]]
  }
}

# The macro clock pins stay on the clock while the tree is built. This builder balances them with
# the registers of their branch, so they need no tree of their own and no designed offset.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# trunk rule
# The trunk runs from the clock port through single buffers to the first point where the
# tree branches.
create_ndr -name $trunk_rule -width *$trunk_width_factor -spacing *$trunk_spacing_factor
set trunk_nets {}
set net [[$block findBTerm $trunk_clock_port] getNet]
while {$net ne "NULL"} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [lsearch -exact $clock_buffers [[[[lindex $loads 0] getInst] getMaster] getName]] < 0} {
    break
  }
  lappend trunk_nets [$net getName]
  set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}
foreach name $trunk_nets {
  assign_ndr -ndr $trunk_rule -net $name
}
puts "trunk nets: $trunk_nets"

# A clock whose port drives its registers unbuffered has no tree, so it gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] && ![[$iterm getInst] isBlock]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $clock_fix_buffer \
        -buffer_name clkbuf_[$net getName] -net_name clknet_[$net getName]
    }
  }
}
flow_hook cts_done

# Port budgets count from the mean clock arrival, which the constraints find only once the tree
# stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
merge_inverter_pairs $pair_merge_slack
if {[llength $hold_branch_cells]} {
  repair_hold_branches $hold_margin $hold_branch_reserve $setup_margin $hold_branch_cells \
    $hold_branch_drive_cell $hold_branch_max_slew hold_branch_cts $build_dir/cts/hold_branches.rpt
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report_dir $build_dir/cts
report_clock_latency > $report_dir/clock_latency.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_cts -out_file $report_dir/cts.rpt
write_stage_reports $report_dir $repair_corners

save_stage cts
write_verilog $build_dir/cts/$top.v
