source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(STAGE)
set out_dir $::env(OUT)
file mkdir $out_dir
set ::clock_tree_built 1
# Both corners in one session, as the flow times them: the port budgets hang on a reference register
# that is chosen over every defined corner.
open_stage $stage {SS FF}
read_spef $build_dir/$stage/$top.spef
set block [ord::get_db_block]

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e6} {
    return "-"
  }
  return [format %.2f $value]
}

proc node_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# cells
set cells [open $out_dir/cells.tsv w]
puts $cells [join {name master area function input_net output_net in_slew arrival_in arrival_out slew_out
  setup_slack hold_slack clock x y} \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set input_net -
  set output_net -
  set input_pin {}
  set output_pin {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal] && $input_pin eq ""} {
      set input_pin [sta::db_to_sta_pin $iterm]
      set input_net [[$iterm getNet] getName]
    } elseif {[$iterm isOutputSignal] && $output_pin eq ""} {
      set output_pin [sta::db_to_sta_pin $iterm]
      set output_net [[$iterm getNet] getName]
    }
  }
  set sta_inst [sta::db_to_sta_inst $inst]
  set function other
  if {[get_property $sta_inst is_inverter]} {
    set function inverter
  } elseif {[get_property $sta_inst is_buffer]} {
    set function buffer
  }
  set row [list [$inst getName] [$master getName] \
    [format %.4f [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]] \
    $function $input_net $output_net]
  foreach {pin property} [list $input_pin slew_max $input_pin arrival_max $output_pin arrival_max $output_pin slew_max \
                            $output_pin slack_max $output_pin slack_min] {
    lappend row [expr {$pin eq "" ? "-" : [pin_figure $pin $property]}]
  }
  set on_clock 0
  if {$output_pin ne "" && [llength [get_property $output_pin clocks]]} {
    set on_clock 1
  }
  set location [$inst getLocation]
  lappend row $on_clock [format %.2f [ord::dbu_to_microns [lindex $location 0]]] \
    [format %.2f [ord::dbu_to_microns [lindex $location 1]]]
  puts $cells [join $row \t]
}
close $cells

# nets, with routed length and extracted capacitance
set nets [open $out_dir/nets.tsv w]
puts $nets [join {name driver loads wire_um capacitance_ff pin_capacitance_ff} \t]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [node_name $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [node_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver port:[$bterm getName]
    } else {
      lappend loads port:[$bterm getName]
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
  set sta_net [sta::db_net_to_sta $net]
  puts $nets [join [list [$net getName] $driver [join $loads ,] [format %.2f $length] \
    [format %.3f [get_property $sta_net capacitance]] [format %.3f [get_property $sta_net pin_capacitance]]] \t]
}
close $nets
