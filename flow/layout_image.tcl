# Picture of a routed DEF, run in openroad without a window

set lef_dir [file join $::env(PLATFORM_DIR) lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef [file join $lef_dir $macro.lef]
}
read_def [file normalize $::env(IMAGE_DEF)]

# signal wires on M2 to M7, no fill or supply straps, so the routing shows through
set options {}
foreach layer {M1 M8 M9 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Nets/Power} false}
lappend options -display_option {{Nets/Ground} false}
lappend options -display_option {{Instances/Physical/*} false}
lappend options -display_option {Misc/Instances/Names false}
save_image -width [expr {int($::env(IMAGE_WIDTH))}] {*}$options [file normalize $::env(IMAGE_PNG)]
