set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# Settings come by stage from flow/settings. Another level of the block names folders of its own in
# LEVEL_SETTINGS, whose files of the same stage are read after the released one, each overriding
# those before it.
set flow_dir [file dirname [info script]]
proc source_settings {name} {
  uplevel #0 [list source [file join $::flow_dir settings $name.tcl]]
  if {[info exists ::env(LEVEL_SETTINGS)]} {
    foreach folder $::env(LEVEL_SETTINGS) {
      set level [file join $folder $name.tcl]
      if {[file exists $level]} {
        uplevel #0 [list source $level]
      }
    }
  }
}

# options that the tool's hooks add to the setup repair
set setup_repair_options {}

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

# Free sites by row, for cells put down beside the pins. The rows stop at the macros' halos. Fixed
# cells and hard blockages are cut out, and so are partial ones, whose room belongs to later repairs.
proc init_pin_sites {} {
  set block [ord::get_db_block]
  set ::pin_site_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::pin_site_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::pin_site_height [expr {[$box yMax] - [$box yMin]}]
    set ::pin_site_width [[$row getSite] getWidth]
    set ::pin_site_origin [$box xMin]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      cut_pin_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![$inst isBlock]} {
      set box [$inst getBBox]
      cut_pin_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc cut_pin_sites {x1 y1 x2 y2} {
  dict for {y segments} $::pin_site_rows {
    if {$y + $::pin_site_height <= $y1 || $y >= $y2} {
      continue
    }
    set kept {}
    foreach segment $segments {
      lassign $segment low high orient
      if {$high <= $x1 || $low >= $x2} {
        lappend kept $segment
        continue
      }
      if {$low < $x1} {
        lappend kept [list $low $x1 $orient]
      }
      if {$high > $x2} {
        lappend kept [list $x2 $high $orient]
      }
    }
    dict set ::pin_site_rows $y $kept
  }
}

# Puts a cell on the free sites nearest to (x, y), within reach, and takes them. Returns the
# Manhattan distance from the point to the cell's centre, or -1 where nothing is free in reach.
proc take_pin_site {inst x y reach} {
  set width [[$inst getMaster] getWidth]
  set step $::pin_site_width
  set best {}
  set best_distance [expr {$reach + 1}]
  dict for {row_y segments} $::pin_site_rows {
    set dy [expr {abs($row_y + $::pin_site_height / 2 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach segment $segments {
      lassign $segment low high orient
      set low [expr {$::pin_site_origin + (($low - $::pin_site_origin + $step - 1) / $step) * $step}]
      set high [expr {$::pin_site_origin + (($high - $::pin_site_origin) / $step) * $step - $width}]
      if {$high < $low} {
        continue
      }
      set left [expr {$::pin_site_origin + round(double($x - $width / 2 - $::pin_site_origin) / $step) * $step}]
      set left [expr {min($high, max($low, $left))}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$distance < $best_distance} {
        set best [list $left $row_y $orient]
        set best_distance $distance
      }
    }
  }
  if {![llength $best] || $best_distance > $reach} {
    return -1
  }
  lassign $best left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  cut_pin_sites $left $row_y [expr {$left + $width}] [expr {$row_y + 1}]
  return $best_distance
}

# centre of a port's first pin shape, moved into the core
proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [expr {min([$core xMax], max([$core xMin], $x))}] [expr {min([$core yMax], max([$core yMin], $y))}]]
}

# worst setup slack through a pin, with a large number for no constraint
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  # An unconstrained pin reads as infinite slack, whose differences are no numbers.
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return 1e9
  }
  return $slack
}

# the shortest path to an endpoint over every scene and mode
proc shortest_path {endpoint} {
  return [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
}

# Hold repair by branch. An endpoint short of hold is delayed where its shortest path still runs
# alone: at the input pin of the last cell on that path where other paths join it, as long as that
# pin is not the cell's setup-critical input and the setup slack there stays above the reserve. An
# endpoint that one path reaches is delayed at its own pin. Where no branch qualifies, the branches
# and then the endpoint's pin are tried again down to the setup margin, and the endpoint's pin last
# down to zero, since a hold miss is worse than a setup margin spent. A delay cell grows through
# cells while that still gains hold slack and the setup slack left would cover the rest of the
# endpoint's need, at the rate that the smallest cell spent, above the reserve. A large delay cell's
# slow edge costs more setup for its hold, so a tight path gets the smallest cells in series. A load
# that the delay cells drive slower than max_slew gets the drive cell instead. Once a branch is
# delayed, another path may become the shortest, and it gets a cell of its own.
proc repair_hold_branches {margin reserve setup_margin cells drive_cell max_slew prefix report} {
  # The delay cells are barred from the repairs for their pin access, and are put in here by name.
  unset_dont_use $cells
  set counts [dict create endpoints 0 left 0 branch 0 data_pin 0 shared_pin 0]
  set index 0
  set log [open $report w]
  puts $log "pass\tendpoint\tslack_ps\tpin\tplace\tcell"

  # A delay cell on one load speeds up the other loads of its net, so the endpoints are taken again
  # until none is short.
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    dict set counts left 0
    foreach endpoint [lmap end $ends {get_property $end endpoint}] {
      set slack [get_property [shortest_path $endpoint] slack]
      if {$slack >= $margin} {
        continue
      }
      for {set step 0} {$step < 12 && $slack < $margin} {incr step} {
        set path [shortest_path $endpoint]

        # Input pins of the path's cells from the endpoint back, and those where other paths join.
        # An output port's own pin is the input of the cell that drives it.
        set pins {}
        foreach point [lrange [get_property $path points] 1 end] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "input"} {
            set pins [linsert $pins 0 $pin]
          }
        }
        set sink [lindex $pins 0]
        if {![get_property $endpoint is_port]} {
          set pins [lrange $pins 1 end]
        }
        # A join whose pin on this path is also the cell's setup-critical input is taken only in
        # the second round.
        set joins {}
        set critical {}
        foreach pin $pins {
          set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
          if {[llength $inputs] > 1} {
            lappend joins $pin
            set worst [tcl::mathfunc::min {*}[lmap input $inputs {setup_slack $input}]]
            if {[setup_slack $pin] < $worst + 1.0} {
              lappend critical $pin
            }
          }
        }
        set places {}
        foreach pin $joins {
          if {$pin ni $critical} {
            lappend places [list $pin branch $reserve]
          }
        }
        foreach pin $joins {
          lappend places [list $pin branch $setup_margin]
        }
        if {$sink ne "" && $sink ni $joins} {
          foreach floor [list $setup_margin 0] {
            lappend places [list $sink [expr {[llength $joins] ? "shared_pin" : "data_pin"}] $floor]
          }
        }

        set placed 0
        foreach item $places {
          lassign $item pin place floor
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {[$inst isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])} {
            continue
          }
          set before $slack
          set setup_before [setup_slack $pin]
          set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]
          incr index
          set master [lindex $cells 0]
          if {[get_property $pin slew_max] > $max_slew} {
            set master $drive_cell
            $buffer swapMaster [[ord::get_db] findMaster $master]
          } else {
            # setup spent for each ps of hold by the smallest cell, at which the rest of the
            # endpoint's need is counted
            set slack [get_property [shortest_path $endpoint] slack]
            set rate [expr {$slack > $before ? max(0.0, ($setup_before - [setup_slack $pin]) / ($slack - $before)) : 0.0}]
            foreach larger [lrange $cells 1 end] {
              if {$slack >= $margin} {
                break
              }
              $buffer swapMaster [[ord::get_db] findMaster $larger]
              set grown [get_property [shortest_path $endpoint] slack]
              set left [expr {[setup_slack $pin] - $rate * max(0.0, $margin - $grown)}]
              if {$grown < $slack + 0.5 || $left < max($floor, $reserve) || [get_property $pin slew_max] > $max_slew} {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                break
              }
              set master $larger
              set slack $grown
            }
          }
          set slack [get_property [shortest_path $endpoint] slack]
          if {$slack < $before + 0.5 || [setup_slack $pin] < $floor || [get_property $pin slew_max] > $max_slew} {
            remove_buffers [list $buffer]
            set slack [get_property [shortest_path $endpoint] slack]
            continue
          }
          dict incr counts $place
          puts $log "$pass\t[get_full_name $endpoint]\t[format %.1f $slack]\t[get_full_name $pin]\t$place\t$master"
          set placed 1
          break
        }
        if {!$placed} {
          break
        }
      }
      if {$slack < $margin} {
        dict incr counts left
        puts $log "$pass\t[get_full_name $endpoint]\t[format %.1f $slack]\t\tleft\t"
      } else {
        dict incr counts endpoints
      }
    }
  }
  close $log
  set_dont_use $cells
  puts "hold repair by branch: [dict get $counts endpoints] endpoints repaired, [dict get $counts left] left short;\
 delay cells on branches [dict get $counts branch], at the data pin of one path [dict get $counts data_pin],\
 at a shared data pin [dict get $counts shared_pin]"
  return $counts
}
