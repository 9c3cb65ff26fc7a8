# Layout picture from a DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# Show cells, SRAMs, pins and regions; leave out the supply grid and the wires
set options {}
foreach {control value} {"Nets/Power" false "Nets/Ground" false "Layers/M8" false "Layers/M9" false
                         "Layers/M5" false "Layers/M1" false "Layers/M2" false "Misc/Regions" true} {
    lappend options -display_option [list $control $value]
}
save_image -width 1400 {*}$options $::env(IMAGE_FILE)
