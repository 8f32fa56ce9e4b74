source flow/lib/common.tcl
source flow/$block_name/setup.tcl

read_libraries $macros $partitions
read_db $build_dir/global_place/$block_name.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

source scripts/check_floorplan.tcl
source scripts/check_constraints.tcl
estimate_parasitics -placement
write_stage place
report_stage place
