set cone_file ""
set out_dir ""
set kinds {}
set vt L
set constraints ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -cone { set argv [lassign $argv cone_file] }
        -out { set argv [lassign $argv out_dir] }
        -kinds { set argv [lassign $argv kinds] }
        -vt { set argv [lassign $argv vt] }
        -constraints { set argv [lassign $argv constraints] }
        default { error "c0_map: unknown word $word" }
    }
}
file mkdir $out_dir

# the spares' threshold voltage only, slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set names [dict create L LVT R RVT SL SLVT]
set flavor [dict get $names $vt]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz

# every cell but the spare kinds is barred
set spare_cells {}
foreach kind $kinds {
    lappend spare_cells ${kind}_ASAP7_75t_$vt
}
set_dont_use *
unset_dont_use $spare_cells
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$vt H] -low [list TIELOx1_ASAP7_75t_$vt L]
set_port_buffer -none

read_rtl -top c0_patch $cone_file
link_design c0_patch

# The cones are mapped for delay against a virtual clock: each edge arrives as in B0, and each point
# is required a short window after the latest edge of its own cone (scripts/c0_timing.py).
read_sdc $constraints
synthesize -effort high -goal speed
report_checks -path_count 6 > $out_dir/paths.rpt

report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/patch.v
