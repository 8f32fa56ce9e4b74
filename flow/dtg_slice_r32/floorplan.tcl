initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# count store
# The two count macros stand one above the other in a single column, with their pin edges toward the datapath
# channel to the west: C1 (odd columns) at the south edge mirrored in y and C0 (even columns) right above it, so
# that both read ports meet in the middle of the channel, where the update reads one of them in each column's
# slot and writes the same word back. The rows left above the column join the channel.
set history_width [microns [[[lindex [instances_of fakeram_256x128] 0] getMaster] getWidth]]
set count_master [[lindex [instances_of fakeram7_64x256] 0] getMaster]
set count_width [microns [$count_master getWidth]]
set count_height [microns [$count_master getHeight]]
set count_column [snap [expr {$die_width - $history_width - $history_gap - $count_width}] 0.048]
foreach {name y orientation} [list {g_count*0*.u_count} $count_height R0 {g_count*1*.u_count} 0 MX] {
  set inst [lindex [instances_of fakeram7_64x256 $name.*] 0]
  place_macro -macro_name [$inst getName] -location [list $count_column $y] -orientation $orientation -exact
}

# history ring and mask
# The west history macro stands at the south-west corner with the mask macro above it, both mirrored so that
# their pins face the datapath channel, where the aged codes and the mask bits join the count words. The east
# history macro stands at the south-east corner against the count column, and the rows above it take the port
# registers.
set history_height [microns [[[lindex [instances_of fakeram_256x128] 0] getMaster] getHeight]]
set history_east [snap [expr {$die_width - $history_width}] 0.048]
place_macro -macro_name [[lindex [instances_of fakeram_256x128 u_hist0.*] 0] getName] \
  -location [list 0 0] -orientation MY -exact
place_macro -macro_name [[lindex [instances_of fakeram_256x128 u_hist1.*] 0] getName] \
  -location [list $history_east 0] -orientation R0 -exact
place_macro -macro_name [[lindex [instances_of fakeram7_128x64 u_mask.*] 0] getName] \
  -location [list 0 $history_height] -orientation MY -exact
