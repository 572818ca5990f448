set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# Settings come by stage from flow/settings. A grade of the block names a folder of its own in
# GRADE_SETTINGS, whose file of the same stage is read after the released one and overrides it.
set flow_dir [file dirname [info script]]
proc source_settings {name} {
  uplevel #0 [list source [file join $::flow_dir settings $name.tcl]]
  if {[info exists ::env(GRADE_SETTINGS)]} {
    set grade [file join $::env(GRADE_SETTINGS) $name.tcl]
    if {[file exists $grade]} {
      uplevel #0 [list source $grade]
    }
  }
}

# The functional constraints leave scan_en free for the layout, so that scan paths are timed and
# repaired in the same pass.
if {![info exists ::flow_scan_free]} {
  set ::flow_scan_free 1
}

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# With no corners given, the slow libraries alone are read, as the placement stages time.
proc read_libraries {{corners {}}} {
  set lib_dir $::platform_dir/lib/NLDM
  if {[llength $corners]} {
    define_corners {*}$corners
  }
  foreach corner [expr {[llength $corners] ? $corners : {SS}}] {
    set options [expr {[llength $corners] ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty {*}$options $lib_dir/asap7sc7p5t_[format $family $vt $corner]
      }
    }
    # the macros have a typical view only, which the constraints derate
    foreach macro {fakeram_256x64 fakeram_256x128} {
      read_liberty {*}$options $lib_dir/$macro.lib
    }
  }
  # fractional drives are barred, as in the kit's own flow: their pins are hard to reach
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

proc read_physical {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $lef_dir/$macro.lef
  }
}

# stage databases
proc open_stage {stage {corners {}}} {
  read_libraries $corners
  read_db $::build_dir/$stage/$::top.odb
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::top.odb
  write_def $::build_dir/$stage/$::top.def
}

# slack at each corner, cell area and paths
proc write_stage_reports {report_dir corners} {
  report_checks -path_delay max -group_path_count $::report_path_count -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/setup_paths.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $report_dir/setup_ends.rpt
  report_checks -path_delay min -group_path_count $::report_path_count -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

  set cell_area 0.0
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr instances
    }
  }
  set metrics [open $report_dir/metrics.txt w]
  foreach corner $corners {
    set name [string tolower $corner]
    puts $metrics "setup_${name}_ps [format %.1f [worst_slack -max -corner $corner]]"
    puts $metrics "wns_${name}_ps [format %.1f [expr {min(0.0, [worst_slack -max -corner $corner])}]]"
    puts $metrics "tns_${name}_ps [format %.1f [total_negative_slack -max -corner $corner]]"
    puts $metrics "hold_${name}_ps [format %.1f [worst_slack -min -corner $corner]]"
  }
  puts $metrics "cell_area_um2 [format %.1f $cell_area]"
  puts $metrics "instances $instances"
  close $metrics
  puts [read [open $report_dir/metrics.txt]]
}

# Setup repair strings inverter pairs on nets of one load. Each pair with setup slack to spare
# becomes one buffer of the second inverter's drive, at the first one's place.
proc merge_inverter_pairs {least_slack_ps} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sizes {1 2 2 2 3 3 4 4 5 5 6 6f 8 8 10 10 11 12 13 12 16 16f}
  set inverter {^INVx([0-9]+)_ASAP7_75t_(R|L|SL)$}
  set pairs {}
  set taken {}
  foreach first [$block getInsts] {
    if {![regexp $inverter [[$first getMaster] getName]] || [$first isDoNotTouch] || [dict exists $taken $first]} {
      continue
    }
    set input [[$first findITerm A] getNet]
    set middle [[$first findITerm Y] getNet]
    if {$input eq "NULL" || $middle eq "NULL" || [llength [$middle getBTerms]] || [llength [$middle getITerms]] != 2} {
      continue
    }
    set second ""
    foreach iterm [$middle getITerms] {
      if {[$iterm getInst] ne $first} {
        set second [$iterm getInst]
      }
    }
    if {[dict exists $taken $second] || [$second isDoNotTouch]
        || ![regexp $inverter [[$second getMaster] getName] -> drive vt]} {
      continue
    }
    set output [[$second findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
      continue
    }
    set slack [get_property [get_pins [$second getName]/Y] slack_max]
    if {$slack eq "INF" || $slack < $least_slack_ps} {
      continue
    }
    dict set taken $first 1
    dict set taken $second 1
    lappend pairs [list $first $second $input $middle $output BUFx[dict get $sizes $drive]_ASAP7_75t_$vt]
  }

  set merged 0
  set index 0
  foreach pair $pairs {
    lassign $pair first second input middle output master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      continue
    }
    while {[$block findInst pair_buffer_$index] ne "NULL"} {
      incr index
    }
    set location [$first getLocation]
    set buffer [odb::dbInst_create $block $master pair_buffer_$index]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    incr merged
  }
  puts "inverter pairs merged: $merged"
}
