# netlist against the kit and the macros
set failures {}
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}
foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*] {
  read_liberty $library
}
foreach macro $::env(MACROS) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
if {[catch {link_design $::env(TOP)} message]} {
  puts "handoff_check netlist: FAIL, $message"
  exit 1
}

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set macros 0
set physical 0
set unlinked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    incr physical
  } elseif {[get_lib_cells -quiet */[$master getName]] eq ""} {
    incr unlinked
  }
}
set ports [llength [get_ports *]]
puts "handoff_check netlist: $instances instances, $macros macros, $physical taps, $ports ports"
if {$unlinked} {
  lappend failures "$unlinked instances have no timing view"
}
if {$macros != $::env(MACRO_COUNT)} {
  lappend failures "$macros macros, $::env(MACRO_COUNT) expected"
}

# every reference register that an SDC names must be found
foreach sdc $::env(SDCS) {
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "[file tail $sdc]: $message"
    continue
  }
  set handle [open $sdc]
  set references [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]]
  close $handle
  set found 0
  foreach {match pin} $references {
    if {[llength [get_pins -quiet $pin]] == 1} {
      incr found
    } else {
      lappend failures "[file tail $sdc]: no pin $pin"
    }
  }
  puts "handoff_check netlist: [file tail $sdc] read, $found reference registers found"
}

# the Liberty views, whose cell must have the netlist's ports
foreach library $::env(LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    lappend failures "[file tail $library]: $message"
    continue
  }
  set cell [file rootname [file tail $library]]/$::env(TOP)
  set missing {}
  foreach port [get_ports *] {
    if {[get_lib_pins -quiet $cell/[get_name $port]] eq ""} {
      lappend missing [get_name $port]
    }
  }
  if {[get_lib_cells -quiet $cell] eq "" || [llength $missing]} {
    lappend failures "[file tail $library]: no pin for [llength $missing] ports of $::env(TOP)"
  } else {
    puts "handoff_check netlist: [file tail $library] read, a pin for every port"
  }
}

foreach failure $failures {
  puts "handoff_check netlist: $failure"
}
if {[llength $failures]} {
  puts "handoff_check netlist: FAIL, [llength $failures] faults"
  exit 1
}
puts "handoff_check netlist: PASS"
