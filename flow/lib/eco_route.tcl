source flow/lib/common.tcl
source [block_file setup.tcl]

# Every net but the rerouted ones is special here, so the router keeps its wires and only routes the rest.
# The patch's wires stay below M5, which keeps M5, M6 and their vias as released.
read_libraries $macros $partitions
read_def $::env(ECO_ROUTER_INPUT)
set eco_layers M2-M4
set_routing_layers -signal $eco_layers -clock $eco_layers

set dir $build_dir/route
file mkdir $dir
global_route -congestion_report_file $dir/congestion.rpt -verbose
set report $dir/drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M1 -top_routing_layer M4 -droute_time_limit 1800 -verbose 1
write_def $dir/router.def

set file [open $report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco route violations $violations"
if {$violations} {
  error "eco route: $violations violations left, see $report"
}
