source flow/lib/common.tcl
source [block_file setup.tcl]

read_libraries $macros $partitions
read_db $build_dir/floorplan/$block_name.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# scan chains and the scan enable tree by location
source scripts/scan_stitch.tcl

set check_rails 0
source scripts/check_floorplan.tcl
source scripts/check_constraints.tcl
estimate_parasitics -placement
write_stage global_place
report_stage global_place
