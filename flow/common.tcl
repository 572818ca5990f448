set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set top $::env(TOP)
set_thread_count $::env(THREADS)

# The functional constraints leave scan_en free for the layout, so that scan paths are timed and
# repaired in the same pass.
if {![info exists ::flow_scan_free]} {
  set ::flow_scan_free 1
}

proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

proc read_libraries {} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                    SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $family $vt]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
  # fractional drives are barred, as in the kit's own flow: their pins are hard to reach
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

proc read_physical {} {
  set lef_dir $::platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_lef $lef_dir/$macro.lef
  }
}

# stage databases
proc open_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage/$::top.odb
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::top.odb
  write_def $::build_dir/$stage/$::top.def
}
