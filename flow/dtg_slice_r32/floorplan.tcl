initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# count store
# The two count macros stand one above the other with their pin edges toward the datapath channel along the
# port edge to the west: C1 (odd columns) at the south edge mirrored in y and C0 (even columns) right above it,
# so that both read ports meet in the middle of the channel, where the update reads one of them in each
# column's slot and writes the same word back, next to the ports that bring the codes and take the readout.
set count_master [[lindex [instances_of fakeram7_64x256] 0] getMaster]
set count_width [microns [$count_master getWidth]]
set count_height [microns [$count_master getHeight]]
set count_column [snap $datapath_channel 0.048]

# Mirrored in y, the macro's M4 pins fall half a track pitch off the tracks unless it stands half a pitch up.
# The upper macro keeps the M4 spacing from the lower one's supply bar.
set m4_pitch 0.048
set flipped_row [expr {$m4_pitch / 2}]
set upper_row [snap [expr {$flipped_row + $count_height + 4 * $m4_pitch}] $m4_pitch]
foreach {name y orientation} [list {g_count*0*.u_count} $upper_row R0 {g_count*1*.u_count} $flipped_row MX] {
  set inst [lindex [instances_of fakeram7_64x256 $name.*] 0]
  place_macro -macro_name [$inst getName] -location [list $count_column $y] -orientation $orientation -exact
}

# history ring and mask
# The two history macros face each other across the history channel east of the count column, so that the
# write word, which goes to both, crosses it straight and the two read words meet in it, as the count pairs of
# the 64-row slice do. The mask macro stands above the east one, facing the same channel. Only the codes, the
# aged codes and the mask bits cross the count column.
set history_master [[lindex [instances_of fakeram_256x128] 0] getMaster]
set history_width [microns [$history_master getWidth]]
set history_height [microns [$history_master getHeight]]
set history_west [snap [expr {$count_column + $count_width + 2 * [lindex $macro_halo 0]}] 0.048]
set history_east [snap [expr {$die_width - $history_width}] 0.048]
place_macro -macro_name [[lindex [instances_of fakeram_256x128 u_hist0.*] 0] getName] \
  -location [list $history_west 0] -orientation MY -exact
place_macro -macro_name [[lindex [instances_of fakeram_256x128 u_hist1.*] 0] getName] \
  -location [list $history_east 0] -orientation R0 -exact
set mask_height [microns [[[lindex [instances_of fakeram7_128x64] 0] getMaster] getHeight]]
place_macro -macro_name [[lindex [instances_of fakeram7_128x64 u_mask.*] 0] getName] \
  -location [list $history_east [snap [expr {$die_height - $mask_height}] $m4_pitch]] -orientation R0 -exact
