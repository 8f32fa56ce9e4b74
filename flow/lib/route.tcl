source flow/lib/common.tcl
source flow/lib/corners.tcl
source [block_file setup.tcl]
source [block_file clock.tcl]

read_corner_libraries $macros $partitions
read_db $build_dir/global_route/$block_name.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# A route that does not converge stops after an hour with its violations left, and the stage then fails.
set report $build_dir/route/drc.rpt
file mkdir [file dirname $report]
detailed_route -output_drc $report -droute_time_limit 3600 -verbose 1
check_antennas -report_file $build_dir/route/antenna.rpt
write_stage route

set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route violations $violations"
if {$violations} {
  error "route: $violations violations left, see $report"
}
