initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# trigger log
# The log is written on a trigger and read for a ring command, so it sits at the south end next to the command
# engine, flush with the east edge and its pins toward the column's logic.
set log [lindex [instances_of fakeram_256x64 *u_log.u_macro] 0]
set log_width [microns [[$log getMaster] getWidth]]
place_macro -macro_name [$log getName] -location [list [snap [expr {$die_width - $log_width}] 0.048] 0] \
  -orientation R0
