set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, blockages and pins; wiring hidden
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/Welltap false
  Instances/Physical/Endcap false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
