source [file join [file dirname [info script]] common.tcl]

# functional mode, as sign-off reads it
set ::flow_scan_free 0
open_stage place
set block [ord::get_db_block]
set failures {}

# unconstrained endpoints
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend failures "unconstrained endpoints"
}

# macros
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend failures "$name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 13} {
  lappend failures "[llength $macros] macros, 13 planned"
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    lappend failures "$net_name has no grid or no block pin"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "flow checks: [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
