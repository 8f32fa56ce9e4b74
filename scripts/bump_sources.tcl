foreach lef $::env(BUMP_LEFS) {
  read_lef $lef
}
read_def $::env(BUMP_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_layer M9
set nets {VDD VSS}

proc fail {message} {
  puts stderr "bump sources: $message"
  exit 1
}

# straps of each net, as centre lines in database units
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $::env(BUMP_DEF)"
  }
  set straps($net_name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} {
        continue
      }
      if {[$box dy] < [$box dx]} {
        fail "$net_name has a strap on $bump_layer that does not run north to south"
      }
      lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $straps($net_name)] < 2} {
    fail "$net_name has [llength $straps($net_name)] straps on $bump_layer in $::env(BUMP_DEF)"
  }
  set positions [lsort -integer -unique [lmap strap $straps($net_name) {lindex $strap 0}]]
  set pitch($net_name) [tcl::mathfunc::min {*}[lmap low [lrange $positions 0 end-1] high [lrange $positions 1 end] \
    {expr {$high - $low}}]]
  set first($net_name) [lindex $positions 0]
}
if {$pitch(VDD) != $pitch(VSS)} {
  fail "the VDD and VSS straps on $bump_layer have different pitches"
}

# bump sites
# The bumps stand on a square grid of twice the strap pitch, so that every column lies between a VDD strap and
# the VSS strap beside it, and every pad lands on its own strap with the same small offset. The grid is centred
# on the die as nearly as that allows, and VDD and VSS alternate along rows and columns.
set strap_pitch $pitch(VDD)
set bump_pitch [expr {2 * $strap_pitch}]
set pair_middle [expr {($first(VDD) + $first(VSS)) / 2.0}]
if {abs($first(VDD) - $first(VSS)) > $strap_pitch / 2} {
  set pair_middle [expr {$pair_middle + $strap_pitch / 2.0}]
}
set columns [expr {max(1, round(double([$die dx]) / $bump_pitch))}]
set rows [expr {max(1, round(double([$die dy]) / $bump_pitch))}]
set x_centred [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $bump_pitch) / 2.0}]
set x_first [expr {$pair_middle + round(($x_centred - $pair_middle) / $strap_pitch) * $strap_pitch}]
set y_first [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $bump_pitch) / 2.0}]

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

# feed points
# A bump's pad is fed through its vias along the strap under it, so it is taken as a row of points every
# pad_step um along that strap, not as one point.
set pad_size 20.0
set pad_step 4.0
set pad_points [expr {int($pad_size / $pad_step)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [lindex $nets [expr {($row + $column) % 2}]]
    set x [expr {$x_first + $column * $bump_pitch}]
    set y [expr {round($y_first + $row * $bump_pitch)}]
    set best {}
    foreach strap $straps($net_name) {
      lassign $strap x_strap y_low y_high
      set distance [expr {hypot($x_strap - $x, [clamp $y $y_low $y_high] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$strap]
      }
    }
    lassign $best distance x_strap y_low y_high
    set points {}
    for {set index 0} {$index < $pad_points} {incr index} {
      set y_point [expr {$y + round(($index - ($pad_points - 1) / 2.0) * $pad_step * $units)}]
      lappend points [format {["%s", %.3f, %.3f]} $bump_layer [expr {double($x_strap) / $units}] \
        [expr {double([clamp $y_point $y_low $y_high]) / $units}]]
    }
    lappend bumps($net_name) [join $points ", "]
  }
}

# toml table
set output [open $::env(BUMP_OUT) w]
puts $output {[power]}
puts $output [format "# supply bumps at a %g um pitch, %d by %d, with %g um pads, one line a bump, from" \
  [expr {double($bump_pitch) / $units}] $columns $rows $pad_size]
puts $output "# scripts/bump_sources.tcl (make bump-sources)"
foreach net_name $nets {
  puts $output "sources.$net_name = \["
  puts $output "  [join $bumps($net_name) ",\n  "],"
  puts $output "\]"
}
close $output
puts [format "bump sources: %d VDD and %d VSS bumps on %s, %d by %d sites at %g um, %d points a bump" \
  [llength $bumps(VDD)] [llength $bumps(VSS)] $bump_layer $columns $rows [expr {double($bump_pitch) / $units}] \
  $pad_points]
