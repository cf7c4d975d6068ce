# Congestion map (RUDY) of a placed DEF, run in openroad without a window

set lef_dir [file join $::env(PLATFORM_DIR) lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def [file normalize $::env(MAP_DEF)]

set options {}
foreach control {Layers/* Nets/* Instances/Physical/* Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
save_image -width 1200 {*}$options [file normalize $::env(MAP_PNG)]
