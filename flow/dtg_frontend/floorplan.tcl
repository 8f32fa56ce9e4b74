initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# trigger log
# The log stands at the south edge in the middle of the block, mirrored so that its pins face the density and
# status logic in the east half. The rows above it join the two halves.
set log [lindex [instances_of fakeram_256x64 *u_log.u_macro] 0]
set log_width [microns [[$log getMaster] getWidth]]
place_macro -macro_name [$log getName] -location [list [snap [expr {($die_width - $log_width) / 2}] 0.048] 0] \
  -orientation MY -exact
