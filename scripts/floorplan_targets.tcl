# The floorplan checks on one stage's layout of one level, for scripts/check_targets.tcl, which reads this
# session's log. Starting utilization is held at the floorplan, the rest on the final layout.
source flow/lib/common.tcl
source [block_file setup.tcl]

set stage $::env(TARGETS_STAGE)
unset -nocomplain planned_utilization_band
read_libraries $macros $partitions
read_db $build_dir/$stage/$block_name.odb

if {[info exists ::env(TARGETS_BREAK)] && $::env(TARGETS_BREAK) ne ""} {
  source $::env(TARGETS_BREAK)
}

set check_utilization [expr {$stage eq "floorplan"}]
if {[catch {source scripts/check_floorplan.tcl} message]} {
  puts "floorplan targets: $block_name $stage: $message"
} else {
  puts "floorplan targets: $block_name $stage: pass"
}
puts "floorplan targets: $block_name $stage: done"
