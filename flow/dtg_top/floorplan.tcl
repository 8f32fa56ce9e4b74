initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# partitions, in the orientations that the floorplan checks hold
foreach {name x y} [list \
    u_slice0 $west_column $north_row \
    u_slice1 $east_column $north_row \
    u_slice2 $west_column 0 \
    u_slice3 $east_column 0] {
  set inst [lindex [instances_of dtg_slice $name] 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macro_orientations $name] \
    -exact
}
set frontend [lindex [instances_of dtg_frontend u_frontend] 0]
place_macro -macro_name [$frontend getName] -location [list $frontend_x $frontend_y] -orientation R0 -exact

# chip buses
# M7 routing blockages in regular stripes over the whole outline keep a third of its tracks for the chip.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
for {set x 0.0} {$x < $die_width} {set x [expr {$x + $bus_stripe_pitch}]} {
  set right [expr {min($x + $bus_stripe_width, $die_width)}]
  odb::dbObstruction_create $block $m7 [expr {round($x * $scale)}] 0 \
    [expr {round($right * $scale)}] [expr {round($die_height * $scale)}]
}
