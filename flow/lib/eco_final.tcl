source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/$block_name/setup.tcl

read_corner_libraries $macros $partitions
read_def $::env(ECO_LAYOUT)
set ::clock_tree_built 1
read_constraints

# the patched layout keeps every cell, fill included, so nothing is placed here
check_placement -verbose
set fillers {}
foreach flavor $cell_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
file mkdir $build_dir/final
check_antennas -report_file $build_dir/final/antenna.rpt
write_db $build_dir/final/$block_name.odb
write_def $build_dir/final/$block_name.def
write_verilog -remove_cells $fillers $build_dir/final/$block_name.v
write_sdc $build_dir/final/$block_name.sdc

# timing on the extracted wires at each corner
set spef $build_dir/final/$block_name.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach name [dict keys $layout_corners] {
  read_spef -corner $name $spef
}
report_stage final
report_corners final
