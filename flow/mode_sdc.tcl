# The views time the functional mode as sign-off does, with scan_en held low.
set ::flow_scan_free 0
source [file join [file dirname [info script]] common.tcl]

# Port budgets count from the register nearest the mean clock arrival, which the mode's SDC finds
# through a helper of the sign-off tools. The SDC handed off names that register instead, as found
# at one corner with extracted parasitics, and holds the files that it sources.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_libraries [list $corner]
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(MODE_SDC)

proc sdc_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      lappend lines {*}[sdc_lines [file join [file dirname $file] $name]]
    } elseif {[regexp {^source (/\S+)$} $line]} {
      continue
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      set reference [dict get [at_mean_arrival $clock] -reference_pin]
      lappend lines "set $variable \[list -clock $clock -reference_pin \[get_pins {[get_full_name $reference]}\]\]"
    } else {
      lappend lines $line
    }
  }
  return $lines
}

regsub "^${top}_" [file rootname [file tail $::env(MODE_SDC)]] {} mode
set mode_sdc [open $::env(VIEW_SDC) w]
puts $mode_sdc "# $top, mode $mode: port budgets count from the registers at the mean clock arrival at $corner"
puts $mode_sdc [join [sdc_lines $::env(MODE_SDC)] \n]
close $mode_sdc
