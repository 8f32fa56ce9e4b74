source flow/lib/common.tcl
source [block_file setup.tcl]
source flow/lib/port_buffers.tcl
source flow/lib/spares.tcl

read_libraries $macros $partitions
read_db $build_dir/global_place/$block_name.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers and spare cells
fix_port_buffers
place_spares $spare_groups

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
