source flow/lib/common.tcl
source flow/$block_name/setup.tcl

# one corner a session, so that the view holds only that corner's delays
read_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
set ::clock_tree_built 1

# The views come from the constraints without their driving cells, which would otherwise be counted into
# every arc from a port and hide hold at the top.
set source [open constraints/${block_name}_func.sdc]
set views_sdc [file join $build_dir views views_$corner.sdc]
file mkdir [file dirname $views_sdc]
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_spef $build_dir/final/$block_name.spef
read_sdc $views_sdc

# abstract
# The abstract blocks each layer in use over the outline and 23 nm past its north and south edges, where the
# M1 and M2 rails end. Above M2 the blockage is cut back to the outline, because there it would short every
# top wire that enters a pin on those edges.
if {$corner eq "SS"} {
  set abstract $build_dir/views/$block_name.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set file [open $abstract]
  set lines [split [read $file] \n]
  close $file
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set layer ""
  set blockage 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set blockage 1
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$blockage && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
              && [regexp {^M[3-9]$} $layer]} {
      set line [format "%sRECT  %s %s %s %s ;" $indent [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
  }
  set file [open $abstract w]
  puts -nonewline $file [join $clipped \n]
  close $file
}
set view ${block_name}_[dict get $view_names $corner]
write_timing_model -library_name $view $build_dir/views/$view.lib
