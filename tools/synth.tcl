set top ivr
set out_dir build/ivr/synth
set sdc_file constraints/ivr_func.sdc
set threads 1
set effort medium
set min_flop_drive 1
set rtl_files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -out { set argv [lassign $argv out_dir] }
        -sdc { set argv [lassign $argv sdc_file] }
        -threads { set argv [lassign $argv threads] }
        -effort { set argv [lassign $argv effort] }
        -min-flop-drive { set argv [lassign $argv min_flop_drive] }
        default { lappend rtl_files $word }
    }
}
set_thread_count $threads
file mkdir $out_dir

# slow corner, three thresholds; the first file sets ps and fF
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# the SRAM views are in ns and pF, so they come last
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the later swap to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC_ASAP7* ICG*_L ICG*_SL DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Each flop also drives the scan input of its successor once the chains are stitched, a load that
# synthesis never sees, so a level may keep its flops at x2 and up instead of leaving them to the
# slew repair. The design's transition limit cannot do this, because any limit under about 102 ps
# is raised to that figure.
if {$min_flop_drive > 1} {
    set weak_flops {}
    for {set drive 1} {$drive < $min_flop_drive} {incr drive} {
        lappend weak_flops DFFHQNx${drive}_ASAP7*
    }
    set_dont_use $weak_flops
}

# registers
# Every register keeps its name and polarity, constant and equal ones included, so that the netlist pairs
# with the RTL register by register in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n apb_rst_n}
set_reset_gates -where_needed

# clock gates for registers loaded under an enable
# The gates come with SE tied low, and the scan swap moves it to scan_en.
set_clock_gating -min_bits 8

# design
read_rtl -top $top -ignore_assertions {*}$rtl_files
link_design $top

# clock gates are instantiated behind their wrapper and stay as written
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the clock reaches every register
# at its source time here, in place of an estimated tree that would shift the budgets.
set_clock_latency 0 [all_clocks]

# The scan flops that replace the DFFHQN after the floorplan need about 15 ps more setup, and the
# layout loses more than the estimate holds, so synthesis aims 15 ps early at every register and
# times the cells 10% late, 5% over the sign-off derate. The margin goes on top of the 27 ps of
# uncertainty, not into a path margin, because an enable under any path exception keeps its
# multiplexer and gets no clock gate.
set_clock_uncertainty -setup 42 [all_clocks]
set_timing_derate -late 1.10 -cell_delay

synthesize -effort $effort -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
write_hints $out_dir/hints

# area by class
set classes {flop latch clock_gate buffer macro tie logic}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
set slvt 0
set cells [get_cells *]
foreach cell $cells {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        DFF* - SDF* { set class flop }
        DHL* - DLL* { set class latch }
        ICG* { set class clock_gate }
        BUF* - INV* - HB* { set class buffer }
        fakeram* { set class macro }
        TIE* { set class tie }
        default { set class logic }
    }
    incr count($class)
    set area($class) [expr {$area($class) + [get_property $cell area]}]
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set report [open $out_dir/classes.rpt w]
set total_count 0
set total_area 0.0
foreach class $classes {
    puts $report [format "%-12s %8d %12.2f" $class $count($class) $area($class)]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts $report [format "%-12s %8d %12.2f" total $total_count $total_area]
puts $report [format "%-12s %8d %11.1f%%" slvt $slvt [expr {100.0 * $slvt / max(1, $total_count - $count(macro))}]]
close $report
