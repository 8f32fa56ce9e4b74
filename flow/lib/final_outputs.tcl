proc filler_masters {} {
  global cell_flavors
  set fillers {}
  foreach flavor $cell_flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  return $fillers
}

# the hand-off, written ahead of extraction, with a netlist that leaves out the fillers, then timing on the
# extracted wires at each corner
proc write_final {} {
  global block_name build_dir platform_dir layout_corners
  file mkdir $build_dir/final
  write_db $build_dir/final/$block_name.odb
  write_def $build_dir/final/$block_name.def
  write_verilog -remove_cells [filler_masters] $build_dir/final/$block_name.v
  write_sdc $build_dir/final/$block_name.sdc

  set spef $build_dir/final/$block_name.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach name [dict keys $layout_corners] {
    read_spef -corner $name $spef
  }
  report_stage final
  report_corners final
}
