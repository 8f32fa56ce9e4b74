# The functional constraints without their driving cells, which would otherwise be counted into every arc from a
# port of a timing model and hide hold at the next level up.
proc read_model_constraints {path} {
  global block_name
  file mkdir [file dirname $path]
  set target [open $path w]
  foreach line [constraints_lines [constraints_file $block_name func]] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $target
  read_sdc $path
}

# The abstract blocks each layer in use over the outline and 23 nm past its north and south edges, where the M1
# and M2 rails end. Above M2 the blockage is cut back to the outline, because there it would short every wire of
# the next level that enters a pin on those edges. On the stripe layer, if one is given, the bus stripes stay
# open. Returns the number of stripe periods opened.
proc write_block_abstract {abstract {stripe_layer ""}} {
  global bus_stripe_pitch bus_stripe_width
  write_abstract_lef -bloat_occupied_layers $abstract
  set file [open $abstract]
  set lines [split [read $file] \n]
  close $file
  set die [[ord::get_db_block] getDieArea]
  set width [microns [$die xMax]]
  set height [microns [$die yMax]]
  set layer ""
  set blockage 0
  set edited {}
  set stripes 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set blockage 1
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$blockage && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
              && [regexp {^M[3-9]$} $layer]} {
      set x0 [expr {max($x0, 0)}]
      set y0 [expr {max($y0, 0)}]
      set x1 [expr {min($x1, $width)}]
      set y1 [expr {min($y1, $height)}]
      if {$layer eq $stripe_layer} {
        for {set period 0} {$period * $bus_stripe_pitch < $x1} {incr period} {
          set left [expr {max($x0, $period * $bus_stripe_pitch + $bus_stripe_width)}]
          set right [expr {min($x1, ($period + 1) * $bus_stripe_pitch)}]
          if {$right > $left} {
            lappend edited [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
          }
          incr stripes
        }
        continue
      }
      set line [format "%sRECT  %s %s %s %s ;" $indent $x0 $y0 $x1 $y1]
    }
    lappend edited $line
  }
  set file [open $abstract w]
  puts -nonewline $file [join $edited \n]
  close $file
  return $stripes
}
