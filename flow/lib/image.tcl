set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
foreach partition $::env(PARTITION_LEFS) {
  read_lef $partition
}
read_def $::env(DEF)

# cells and macros without the supply straps, which would hide them, 1600 pixels along the longer side unless
# given
set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1600}]
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / double($pixels)}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
