# Spare cells for metal-only changes, in groups spread over the level's standard-cell area. Each group shares one
# tie-low cell that holds every input, the flop's clock, data and scan pins included, and leaves the outputs
# open. A later change cuts a spare's inputs from the tie net and routes them to the logic it needs.
set spare_mix {
  inv0 INVx2_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# A spare flop has its clock, data and scan pins on one tie-low net and its output open.
proc spare_flop {inst} {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [[$inst findITerm QN] getNet] ne "NULL"} {
    return 0
  }
  foreach pin {CLK D SI} {
    if {[[$inst findITerm $pin] getNet] ne $net} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string match TIELO* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# points of the standard-cell area on a square grid, clear of macros and partitions by their halo and a margin
proc spare_candidates {step margin} {
  global macro_halo
  set block [ord::get_db_block]
  lassign $macro_halo halo_x halo_y
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[microns [$box xMin]] - $halo_x - $margin}] \
        [expr {[microns [$box yMin]] - $halo_y - $margin}] [expr {[microns [$box xMax]] + $halo_x + $margin}] \
        [expr {[microns [$box yMax]] + $halo_y + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set x_low [expr {[microns [$core xMin]] + $margin}]
  set y_low [expr {[microns [$core yMin]] + $margin}]
  set x_high [expr {[microns [$core xMax]] - $margin}]
  set y_high [expr {[microns [$core yMax]] - $margin}]
  set points {}
  for {set y [expr {$y_low + $step / 2}]} {$y < $y_high} {set y [expr {$y + $step}]} {
    for {set x [expr {$x_low + $step / 2}]} {$x < $x_high} {set x [expr {$x + $step}]} {
      set free 1
      foreach box $keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Group centres over the candidate points: the farthest-point start, then Lloyd's iterations, each centre kept
# on the candidate nearest its cluster's mean so that it never lands on a macro.
proc spare_centres {points count} {
  if {[llength $points] < $count} {
    error "spares: [llength $points] free points for $count groups"
  }
  set centres [list [nearest_to_mean $points]]
  set distances [lrepeat [llength $points] 1e30]
  while {[llength $centres] < $count} {
    lassign [lindex $centres end] centre_x centre_y
    set farthest -1
    set farthest_distance -1.0
    set index 0
    foreach point $points distance $distances {
      lassign $point x y
      set distance [expr {min($distance, hypot($x - $centre_x, $y - $centre_y))}]
      lset distances $index $distance
      if {$distance > $farthest_distance} {
        set farthest_distance $distance
        set farthest $index
      }
      incr index
    }
    lappend centres [lindex $points $farthest]
  }

  for {set iteration 0} {$iteration < 30} {incr iteration} {
    set clusters [lrepeat $count {}]
    foreach point $points {
      lappend_cluster clusters [nearest_index $centres {*}$point] $point
    }
    set moved {}
    foreach cluster $clusters centre $centres {
      if {![llength $cluster]} {
        lappend moved $centre
        continue
      }
      lappend moved [nearest_to_mean $cluster]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  lsort -real -index 1 [lsort -real -index 0 $centres]
}

proc lappend_cluster {clusters_name index point} {
  upvar $clusters_name clusters
  set cluster [lindex $clusters $index]
  lappend cluster $point
  lset clusters $index $cluster
}

proc nearest_index {centres x y} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

proc nearest_point {points x y} {
  lindex $points [nearest_index $points $x $y]
}

proc nearest_to_mean {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  nearest_point $points [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Creates the groups after global placement, or moves those that exist to new centres when the outline has
# changed. Cells go side by side in the row at the centre, and legalization settles them. Gates, ties and tie
# nets are dont_touch. The flops are left free, because the clock tree builder stops on a dont_touch register.
proc place_spares {count {step 2.0} {margin 1.0}} {
  global spare_mix spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  set points [spare_candidates $step $margin]
  set centres [spare_centres $points $count]
  set rows [$block getRows]
  set created 0
  set group 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set y [expr {round($centre_y * [$block getDbUnitsPerMicron])}]
    set x [expr {round($centre_x * [$block getDbUnitsPerMicron])}]
    set orientation R0
    foreach row $rows {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
        set y [$box yMin]
        set orientation [$row getOrient]
        break
      }
    }
    set tie_name spare_${group}_tie
    set tie [$block findInst $tie_name]
    if {$tie eq "NULL"} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] $tie_name]
      set net [odb::dbNet_create $block spare_${group}_low]
      foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      incr created
    }
    set net [$block findNet spare_${group}_low]
    set cells [list $tie]
    foreach {kind master} $spare_mix {
      set name spare_${group}_$kind
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            $iterm connect $net
          }
        }
        incr created
      }
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
    incr group
  }
  if {[$block findInst spare_${group}_tie] ne "NULL"} {
    error "spares: the layout holds more than $count groups"
  }
  global_connect

  # spread over the free area: the farthest free point from its nearest group
  set radius 0.0
  foreach point $points {
    lassign $point x y
    lassign [nearest_point $centres $x $y] centre_x centre_y
    set radius [expr {max($radius, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  puts [format "spares: %d groups of %d cells and a tie, %d created, every free point within %.1f um of a group" \
    $count [expr {[llength $spare_mix] / 2}] $created $radius]
}
