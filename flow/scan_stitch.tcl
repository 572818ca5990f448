source [file join [file dirname [info script]] common.tcl]
source_settings scan

open_stage place
flow_hook stitch_setup
set block [ord::get_db_block]

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match $::clock_gate_masters [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $::clock_gate_clock_pin]
    } else {
      set iterm [$inst getFirstInput]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A flop whose D comes straight from a register of another clock is a synchronizer's first stage.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      set here [clock_root [$inst findITerm CLK]]
      set there [clock_root [$source findITerm CLK]]
      return [expr {$there ne "" && $there ne $here}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in stripes that alternate east and west, an even number of stripes, so that
# a segment starts and ends on the west side near the scan pins.
proc serpentine {insts} {
  if {[llength $insts] == 0} {
    return {}
  }
  set ys [lmap inst $insts {lindex [location $inst] 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set stripes [expr {max(2, 2 * round(($top - $bottom) / [ord::microns_to_dbu $::stripe_height] / 2.0))}]
  set height [expr {max(1.0, double($top - $bottom + 1) / $stripes)}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set stripe [expr {int(($y - $bottom) / $height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered {lindex $item 2}]
}

# scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_master_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq $apb_clock_port} {
    lappend apb_flops $inst
  } elseif {$root ne ""} {
    lappend core_flops $inst
  } else {
    error "no clock port found for [$inst getName]"
  }
}

# balanced lengths
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {[llength $apb_flops] >= [lindex $lengths $apb_chain]} {
  error "[llength $apb_flops] apb_clk flops do not fit one chain of [lindex $lengths $apb_chain]"
}

set order [list $apb_chain]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $apb_chain} {
    lappend order $chain
  }
}

# Where the scan pins stand beside only some of the bands, each chain first takes the core flops
# nearest its pins as its ends, and the bands are cut from the rest.
proc take_nearest {port} {
  lassign [pin_point [$::block findBTerm $port]] x y
  set best -1
  set best_distance inf
  set index 0
  foreach inst $::core_flops {
    lassign [location $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance && ![first_stage $inst]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flop can end a chain at $port"
  }
  set inst [lindex $::core_flops $best]
  set ::core_flops [lreplace $::core_flops $best $best]
  return $inst
}
foreach chain $order {
  set head($chain) {}
  set foot($chain) {}
}
if {$chain_end_reach > 0 && $chain_end_source eq "nearest"} {
  foreach chain $order {
    set head($chain) [take_nearest [format $scan_in_format $chain]]
    if {$chain != $apb_chain} {
      set foot($chain) [take_nearest [format $scan_out_format $chain]]
    }
  }
}

# Chains take horizontal bands of core flops from south to north; the APB chain takes the
# southern band, next to the APB registers.
set by_height [lmap inst $core_flops {list [lindex [location $inst] 1] $inst}]
set by_height [lmap item [lsort -integer -index 0 $by_height] {lindex $item 1}]
set start 0
foreach chain $order {
  set core_length [lindex $lengths $chain]
  if {$chain == $apb_chain} {
    set core_length [expr {$core_length - [llength $apb_flops]}]
  }
  set core_length [expr {$core_length - [llength $head($chain)] - [llength $foot($chain)]}]
  set band [serpentine [lrange $by_height $start [expr {$start + $core_length - 1}]]]
  set segment($chain) [concat $head($chain) $band $foot($chain)]
  incr start $core_length
}

proc end_clear {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $flops $index]]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

# A chain end is the flop nearest its pin that is no synchronizer's first stage, put on the free
# sites beside the pin.
proc end_beside_pin {flops port first} {
  lassign [pin_point [$::block findBTerm $port]] x y
  set best -1
  set best_distance inf
  set index 0
  foreach inst $flops {
    lassign [location $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance && ![first_stage $inst]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flop can end a chain at $port"
  }
  set inst [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  set moved [take_pin_site $inst $x $y [ord::microns_to_dbu $::chain_end_reach]]
  if {$moved < 0} {
    error "no free site within $::chain_end_reach um of $port"
  }
  puts $::report "chain end at $port: [$inst getName], moved [format %.1f [ord::dbu_to_microns $best_distance]] um"
  return [expr {$first ? [concat [list $inst] $flops] : [concat $flops [list $inst]]}]
}
if {$chain_end_reach > 0} {
  init_pin_sites
}

# stitching
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "chain\tposition\tinstance\tmaster\tclock"
set report [open $build_dir/stitch/scan_stitch.rpt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops $segment($chain)
  set tail {}
  if {$chain_end_reach > 0} {
    set flops [end_beside_pin $flops [format $scan_in_format $chain] 1]
    if {$chain == $apb_chain} {
      set tail [end_beside_pin [serpentine $apb_flops] [format $scan_out_format $chain] 0]
    } else {
      set flops [concat [lrange $flops 0 0] [end_beside_pin [lrange $flops 1 end] [format $scan_out_format $chain] 0]]
    }
  } elseif {$chain == $apb_chain} {
    set tail [end_clear [serpentine $apb_flops]]
  } else {
    set flops [end_clear $flops]
  }

  set scan_in [$block findBTerm [format $scan_in_format $chain]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [format $scan_in_format $chain]]
    $scan_in connect $net
  }
  set position 0
  set cells {}
  foreach inst $flops {
    set si [$inst findITerm $scan_data_pin]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm $scan_output_pin] getNet]
    lappend cells [list $inst core]
  }

  # The lockup latch holds the last core bit for half a core_clk cycle, so that the APB
  # flops take it whatever the skew between the two trees.
  if {[llength $tail] > 0} {
    set last_core [lindex $flops end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
    set latch_q [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_q
    lassign [location [lindex $tail 0]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set net $latch_q
    lappend cells [list $latch lockup]
    incr lockups
    foreach inst $tail {
      set si [$inst findITerm $scan_data_pin]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm $scan_output_pin] getNet]
      lappend cells [list $inst apb]
    }
  }

  # scan output buffer
  set scan_out [$block findBTerm [format $scan_out_format $chain]]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set driving 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set driving 1
      }
    }
    if {!$driving} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [location [lindex $cells end 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set flop_count 0
  foreach cell $cells {
    lassign $cell inst kind
    set clock [clock_root [$inst findITerm CLK]]
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t$clock"
    incr position
    if {$kind ne "lockup"} {
      incr flop_count
    }
  }
  puts $report "chain $chain [format $scan_in_format $chain] [format $scan_out_format $chain] flops $flop_count"
}
close $chain_file
puts $report "scan flops $total, lockup latches $lockups"
file copy -force $build_dir/scan_chains.txt $build_dir/stitch/scan_chains.txt

# Cuts a list of {x y iterm} loads into count groups of equal size, at the median of the longer
# side each time.
proc split_loads {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# scan enable tree
# The enable reaches every scan flop and clock gate, so it gets a tree of a few levels over
# clusters of nearby loads.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
unset_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [location [$iterm getInst]] $iterm]
  }
}
set level 0
foreach {size master_name} $enable_tree {
  set master [[ord::get_db] findMaster $master_name]
  set count [expr {([llength $loads] + $size - 1) / $size}]
  set next {}
  set index 0
  foreach group [split_loads $loads $count] {
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts $report "scan enable tree level $level: $index $master_name"
  set loads $next
  incr level
  if {[llength $loads] == 1} {
    break
  }
}

# The root stands next to the port, so that the port drives a short wire.
set root [[lindex $loads 0 2] getInst]
set pin_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$core xMax] - [[$root getMaster] getWidth], [$pin_box xMin]))}]
set y [expr {max([$core yMin], min([$core yMax] - [[$root getMaster] getHeight], [$pin_box yMin]))}]
$root setLocation $x $y
close $report

global_connect
flow_hook stitch_done
save_stage stitch
