initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# count store
# The four count macros face the datapath channel with their pin edges: C0 and C2 west of it in MY, C1 and C3
# east of it in R0. Rows 0 to 31 update between C0 and C1 at the top, rows 32 to 63 between C2 and C3 below.
set history_width [microns [[[lindex [instances_of fakeram_256x128] 0] getMaster] getWidth]]
set count_width [microns [[[lindex [instances_of fakeram7_64x256] 0] getMaster] getWidth]]
set count_height [microns [[[lindex [instances_of fakeram7_64x256] 0] getMaster] getHeight]]
set west_column [snap [expr {$history_width + $history_gap}] 0.048]
set east_column [snap [expr {$die_width - $history_width - $history_gap - $count_width}] 0.048]
set top_row [snap [expr {$die_height - $count_height}] 0.048]
foreach {name x y orientation} [list \
    u_count0 $west_column $top_row MY \
    u_count2 $west_column 0 MY \
    u_count1 $east_column $top_row R0 \
    u_count3 $east_column 0 R0] {
  set inst [lindex [instances_of fakeram7_64x256 $name.*] 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# history ring and mask
# The history macros stand on the outer edges with their pins toward the count columns, so the west one is
# mirrored. The mask macro sits below the history macro on the port side. The west history macro stands at the
# south edge, so that the rows left above it feed the upper datapath while the mask feeds the lower one, and
# neither half of the channel takes both.
set history_height [microns [[[lindex [instances_of fakeram_256x128] 0] getMaster] getHeight]]
set history_row [snap [expr {$die_height - $history_height}] 0.048]
set history_east [snap [expr {$die_width - $history_width}] 0.048]
place_macro -macro_name [[lindex [instances_of fakeram_256x128 u_hist0.*] 0] getName] \
  -location [list 0 0] -orientation MY -exact
place_macro -macro_name [[lindex [instances_of fakeram_256x128 u_hist1.*] 0] getName] \
  -location [list $history_east $history_row] -orientation R0 -exact
place_macro -macro_name [[lindex [instances_of fakeram7_128x64 u_mask.*] 0] getName] \
  -location [list $history_east 0] -orientation R0 -exact
