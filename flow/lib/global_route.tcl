source flow/lib/common.tcl
source flow/lib/corners.tcl
source [block_file setup.tcl]
source [block_file clock.tcl]

read_corner_libraries $macros $partitions
read_db $build_dir/cts/$block_name.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# global routing keeps a quarter of every layer's tracks for the detailed router
set_global_routing_layer_adjustment $signal_layers 0.25

# Global routing stops the run here, ahead of detailed routing, when an edge is left short of tracks. Use
# beyond the quarter kept back is allowed, and the congestion report lists where.
file mkdir $build_dir/global_route
global_route -congestion_report_file $build_dir/global_route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route/routed
report_corners global_route/routed

# repair on the routed wires
# SLEW_MARGIN keeps slews that much under their limit on the routed estimate. The reduced top of the 1.1 GHz
# grade left a scan enable branch of 44 loads at 0.36 ns against 0.32 ns on its extracted wires, which this
# estimate had put under the limit.
global_route -start_incremental
if {[info exists ::env(SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/global_route/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_stage global_route
report_stage global_route
report_corners global_route
