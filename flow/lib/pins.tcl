# free tracks of a layer along one edge between two positions, clear of supply straps that reach the edge
proc edge_tracks {edge layer_name start end} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set scale [$block getDbUnitsPerMicron]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
  if {$edge in {left right}} {
    set positions [$grid getGridY]
    set edge_coordinate [expr {$edge eq "left" ? [$die xMin] : [$die xMax]}]
  } else {
    set positions [$grid getGridX]
    set edge_coordinate [expr {$edge eq "bottom" ? [$die yMin] : [$die yMax]}]
  }

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$edge in {left right}} {
          if {[$box xMin] > $edge_coordinate || [$box xMax] < $edge_coordinate} continue
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          if {[$box yMin] > $edge_coordinate || [$box yMax] < $edge_coordinate} continue
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }

  set free {}
  foreach position $positions {
    if {$position < $start * $scale || $position > $end * $scale} continue
    set clear 1
    foreach interval $blocked {
      if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# ports in the order of the patterns, bits of a bus in index order
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ports} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list [regsub {\[\d+\]$} $name {}] $index $name]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# spreads the ports evenly over a stretch of an edge, taking the layers in turn
proc place_edge_pins {edge layers start end patterns} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ports [ordered_ports $patterns]

  set by_layer {}
  set index 0
  foreach port $ports {
    dict lappend by_layer [lindex $layers [expr {$index % [llength $layers]}]] $port
    incr index
  }

  dict for {layer members} $by_layer {
    set tracks [edge_tracks $edge $layer $start $end]
    set count [llength $members]
    if {[llength $tracks] < 2 * $count} {
      error "pins: $count ports need at least [expr {2 * $count}] free $layer tracks on the $edge edge, found [llength $tracks]"
    }
    set step [expr {double([llength $tracks]) / $count}]
    set slot 0
    foreach port $members {
      set track [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
      switch $edge {
        left { set location [list 0 [expr {double($track) / $scale}]] }
        right { set location [list [expr {double([$die xMax]) / $scale}] [expr {double($track) / $scale}]] }
        bottom { set location [list [expr {double($track) / $scale}] 0] }
        top { set location [list [expr {double($track) / $scale}] [expr {double([$die yMax]) / $scale}]] }
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      incr slot
    }
  }
}

# patterns for bits low to high of a bus
proc port_bits {name low high} {
  set patterns {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend patterns "$name\\\[$bit\\\]"
  }
  return $patterns
}

# the per-slice ports of the front-end, in the order of the slice's own pins
proc slice_ports {slice} {
  set patterns {}
  foreach name {mask_valid col_pre_valid col_valid ovr_valid ovr_flag rdo_req rdo_valid} {
    lappend patterns "$name\\\[$slice\\\]"
  }
  concat $patterns [port_bits rdo_data [expr {64 * $slice}] [expr {64 * $slice + 63}]]
}
