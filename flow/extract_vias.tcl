# Parasitics of a routed DEF that count the resistance of the vias, run by OpenROAD.
# The layout tool's own extraction takes resistance from the rules file alone and gives every via
# none, so a long clock net with many vias reads about 2 ps faster by it than sign-off reads it.
# OpenROAD's extraction takes the resistance of each cut from the technology, which gets the via
# values of the kit's RC settings (setRC.tcl, in kohm a cut) here. In: the variables of common.tcl,
# EXTRACT_DEF, EXTRACT_SPEF and EXTRACT_RULES.
source [file join [file dirname [info script]] common.tcl]
read_physical
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set vias 0
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extract_vias: no cut layer $name in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $handle
if {!$vias} {
  error "extract_vias: no via resistance in $platform_dir/setRC.tcl"
}
puts "extract_vias: resistance set on $vias cut layers"

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/$::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
