source [file join [file dirname [info script]] common.tcl]

# Every layer that the block uses is closed over the whole die, so that the SoC routes around the
# block and meets it only at its pins.
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
