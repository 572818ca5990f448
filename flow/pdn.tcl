source [file join [file dirname [info script]] common.tcl]
source_settings pdn

open_stage floorplan
flow_hook pdn_setup

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between the upper straps break the cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macro supply pins on M4 meet the M5 straps
set halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo $halo -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
flow_hook pdn_done
save_stage pdn
