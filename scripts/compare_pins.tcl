#!/usr/bin/env tclsh
# usage: compare_pins.tcl BASE.def REDUCED.def STRIP_UM
#        compare_pins.tcl -order RELEASE.def OTHER.def
# Fails unless the reduced die is the base die less a north strip of STRIP_UM, every west, south and east pin of
# the base outline is in the reduced outline at the same place, on the same layer and with the same shape, and
# every north pin is on the new north edge, on its layer, in its order along the edge and with its shape moved
# down by exactly the strip. With -order, for a top of another size, it fails unless both layouts have the same
# pins, each on the same edge and layer, in the same order along every edge on each layer.

proc read_pins {path} {
  if {![file readable $path]} {
    puts stderr "compare_pins: cannot read $path"
    exit 2
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
    puts stderr "compare_pins: no database units in $path"
    exit 2
  }
  if {![regexp {DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    puts stderr "compare_pins: no DIEAREA in $path"
    exit 2
  }
  # the section is cut out first, because a lazy match over the whole file takes minutes on a large top
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text $start]
  if {$start < 0 || $end < 0 ||
      ![regexp {^\nPINS\s+(\d+)\s*;(.*)$} [string range $text $start [expr {$end - 1}]] -> count section]} {
    puts stderr "compare_pins: no PINS section in $path"
    exit 2
  }

  set pins {}
  set entries 0
  foreach entry [regexp -all -inline {\n\s*-\s[^;]*;} $section] {
    incr entries
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
      puts stderr "compare_pins: unreadable pin entry in $path: $entry"
      exit 2
    }
    if {[regexp {\+\s*USE\s+(POWER|GROUND)} $entry]} continue
    if {![regexp {\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer \
          left bottom right top]} {
      puts stderr "compare_pins: pin $name in $path has no layer shape"
      exit 2
    }
    if {![regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $entry -> x y orientation]} {
      puts stderr "compare_pins: pin $name in $path is not placed"
      exit 2
    }
    if {$orientation ne "N"} {
      puts stderr "compare_pins: pin $name in $path has orientation $orientation, which this script does not read"
      exit 2
    }
    set box [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    set edge ""
    if {[lindex $box 0] == $x0} { set edge west }
    if {[lindex $box 2] == $x1} { set edge east }
    if {[lindex $box 1] == $y0} { set edge south }
    if {[lindex $box 3] == $y1} { set edge north }
    if {$edge eq ""} {
      puts stderr "compare_pins: pin $name in $path is on no edge"
      exit 2
    }
    dict set pins $name [list $edge $layer $box]
  }
  if {$entries != $count} {
    puts stderr "compare_pins: $path declares $count pins, $entries read"
    exit 2
  }
  return [list $units [list $x0 $y0 $x1 $y1] $pins]
}

# pin names of one edge and layer in their order along the edge, west to east or south to north
proc edge_order {pins edge on_layer} {
  set entries {}
  dict for {name pin} $pins {
    lassign $pin pin_edge layer box
    if {$pin_edge ne $edge || $layer ne $on_layer} continue
    set position [expr {$edge in {north south} ? [lindex $box 0] : [lindex $box 1]}]
    lappend entries [list $name $position]
  }
  lmap entry [lsort -integer -index 1 [lsort -index 0 $entries]] {lindex $entry 0}
}

if {[lindex $argv 0] eq "-order"} {
  if {[llength $argv] != 3} {
    puts stderr "usage: compare_pins.tcl -order RELEASE.def OTHER.def"
    exit 2
  }
  set release_pins [lindex [read_pins [lindex $argv 1]] 2]
  set other_pins [lindex [read_pins [lindex $argv 2]] 2]
  set failures {}
  foreach name [lsort [dict keys $other_pins]] {
    if {![dict exists $release_pins $name]} {
      lappend failures "pin $name is not in the release"
    }
  }
  foreach name [lsort [dict keys $release_pins]] {
    if {![dict exists $other_pins $name]} {
      lappend failures "pin $name is missing"
      continue
    }
    lassign [dict get $release_pins $name] edge layer
    lassign [dict get $other_pins $name] other_edge other_layer
    if {$other_edge ne $edge} {
      lappend failures "pin $name moved from the $edge edge to the $other_edge edge"
    } elseif {$other_layer ne $layer} {
      lappend failures "pin $name moved from $layer to $other_layer"
    }
  }
  # Pins of one edge on two layers take the free tracks of each layer, so only the order on each layer is held.
  foreach edge {west south east north} {
    set layers [lsort -unique [lmap {name pin} $release_pins {expr {[lindex $pin 0] eq $edge ? [lindex $pin 1] : [continue]}}]]
    set count 0
    foreach layer $layers {
      set order [edge_order $release_pins $edge $layer]
      if {$order ne [edge_order $other_pins $edge $layer]} {
        lappend failures "the $edge pins on $layer changed their order along the edge"
      }
      incr count [llength $order]
    }
    puts [format "compare_pins: %-5s %3d pins of the release on %s" $edge $count [join $layers " and "]]
  }
  foreach failure $failures {
    puts "compare_pins: $failure"
  }
  if {[llength $failures]} {
    puts "compare_pins: FAIL, [llength $failures] differences"
    exit 1
  }
  puts "compare_pins: PASS, every pin on its edge and layer in the release's order"
  exit 0
}

if {[llength $argv] != 3 || ![string is double -strict [lindex $argv 2]]} {
  puts stderr "usage: compare_pins.tcl BASE.def REDUCED.def STRIP_UM"
  exit 2
}
lassign [read_pins [lindex $argv 0]] units base_die base_pins
lassign [read_pins [lindex $argv 1]] reduced_units reduced_die reduced_pins
if {$units != $reduced_units} {
  puts stderr "compare_pins: the layouts have different database units"
  exit 2
}
set failures {}

# outline
lassign $base_die bx0 by0 bx1 by1
lassign $reduced_die rx0 ry0 rx1 ry1
if {$bx0 != $rx0 || $by0 != $ry0 || $bx1 != $rx1} {
  lappend failures "the west, south or east die edge moved: $base_die against $reduced_die"
}
set drop [expr {$by1 - $ry1}]
set strip [expr {round([lindex $argv 2] * $units)}]
if {$drop != $strip} {
  lappend failures [format "the north edge moved down %.3f um, the strip is %.3f um" \
    [expr {double($drop) / $units}] [expr {double($strip) / $units}]]
}

# pins by name
foreach name [lsort [dict keys $reduced_pins]] {
  if {![dict exists $base_pins $name]} {
    lappend failures "pin $name is only in the reduced outline"
  }
}
set counts {west 0 south 0 east 0 north 0}
set north_base {}
set north_reduced {}
set north_shift 0
foreach name [lsort [dict keys $base_pins]] {
  lassign [dict get $base_pins $name] edge layer box
  dict incr counts $edge
  if {![dict exists $reduced_pins $name]} {
    lappend failures "pin $name is missing from the reduced outline"
    continue
  }
  lassign [dict get $reduced_pins $name] new_edge new_layer new_box
  if {$new_edge ne $edge} {
    lappend failures "pin $name moved from the $edge edge to the $new_edge edge"
  } elseif {$new_layer ne $layer} {
    lappend failures "pin $name moved from $layer to $new_layer"
  } elseif {$edge eq "north"} {
    lassign $box left bottom right top
    lassign $new_box new_left new_bottom new_right new_top
    set lowered [list $left [expr {$bottom - $strip}] $right [expr {$top - $strip}]]
    if {$new_box ne $lowered} {
      lappend failures "pin $name on the north edge moved from $box to $new_box, not to $lowered"
    }
    set north_shift [expr {max($north_shift, abs($new_left - $left))}]
    lappend north_base [list $name $left]
    lappend north_reduced [list $name $new_left]
  } elseif {$new_box ne $box} {
    lappend failures "pin $name on the $edge edge moved from $box to $new_box"
  }
}

# north order
set base_order [lmap entry [lsort -integer -index 1 $north_base] {lindex $entry 0}]
set reduced_order [lmap entry [lsort -integer -index 1 $north_reduced] {lindex $entry 0}]
if {$base_order ne $reduced_order} {
  lappend failures "the north pins changed their order along the edge"
}

foreach edge {west south east} {
  puts [format "compare_pins: %-5s %3d pins at the same place, layer and shape" $edge [dict get $counts $edge]]
}
puts [format "compare_pins: north %3d pins on the north edge, %.3f um lower, moved %.3f um along it at most" \
  [dict get $counts north] [expr {double($drop) / $units}] [expr {double($north_shift) / $units}]]
foreach failure $failures {
  puts "compare_pins: $failure"
}
if {[llength $failures]} {
  puts "compare_pins: FAIL, [llength $failures] differences"
  exit 1
}
puts "compare_pins: PASS"
