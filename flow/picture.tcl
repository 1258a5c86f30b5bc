set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# cells, macros and the upper signal layers, small enough for the run records
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 640 $::env(IMAGE)
