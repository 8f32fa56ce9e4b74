# Holds the layout and the flow's settings to the floorplan targets, and lists every failure before it stops.
source flow/lib/spares.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

# targets
set utilization_band {50.0 54.0}
set channel_limit 12.0
set north_strip_share 0.08
set bus_track_share [expr {1.0 / 3}]
set aspect_band {1.25 1.35}
set hardened [expr {[llength $partitions] > 0}]
set top_layer [expr {$hardened ? "M7" : "M6"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# macros
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set planned ""
  dict for {pattern orientation} $macro_orientations {
    if {[string match $pattern $name]} {
      set planned $orientation
    }
  }
  if {$planned eq ""} {
    lappend failures "macro $name has no planned orientation"
  } elseif {[$inst getOrient] ne $planned} {
    lappend failures "macro $name is [$inst getOrient], planned $planned"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}
if {[llength $placed_macros] != [dict size $macro_orientations]} {
  lappend failures "[llength $placed_macros] macros found, [dict size $macro_orientations] planned"
}

# keep-outs
# No row may reach into the halo around a macro, so no cell is placed there.
lassign $macro_halo halo_x halo_y
set halo_x_dbu [expr {round($halo_x * $scale)}]
set halo_y_dbu [expr {round($halo_y * $scale)}]
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + [microns [$row_box dx]] * [microns [$row_box dy]]}]
  foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x_dbu && [$box xMin] - $halo_x_dbu < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y_dbu && [$box yMin] - $halo_y_dbu < [$row_box yMax]} {
      lappend failures "row [$row getName] reaches into the $halo_x by $halo_y um keep-out of [$inst getName]"
    }
  }
}

# starting utilization
# Held at the floorplan only, where the cells are those of the synthesized netlist with their scan twins.
set figures [utilization]
set cell_area [dict get $figures cell_um2]
set utilization_pct [dict get $figures utilization_pct]
# A level whose setup plans another band (the 32-row derivative's slice) is held to its plan in the flow, and
# make targets holds it to the target band.
if {[info exists check_utilization] && $check_utilization && !$hardened} {
  lassign [expr {[info exists planned_utilization_band] ? $planned_utilization_band : $utilization_band}] low high
  if {$utilization_pct < $low || $utilization_pct > $high} {
    lappend failures [format "utilization %.2f%% is outside %.0f to %.0f%%" $utilization_pct $low $high]
  }
}

# supplies
# Rails are traced only where every cell stands on a row, that is before global placement and after
# legalization.
if {![info exists check_rails]} {
  set check_rails 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    lappend failures "supply $net_name has no grid"
  } elseif {$check_rails && [catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply $net_name: $message"
  }
}

# scan
# A scan enable may reach its flops through a tree of buffers and inverter pairs.
proc on_scan_enable {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[$net getName] eq "scan_en"} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend failures "flop [$inst getName] has no scan twin"
    }
  }
  if {[string match SDFH* $master] && ![on_scan_enable [[$inst findITerm SE] getNet]] && ![spare_flop $inst]} {
    lappend failures "scan flop [$inst getName] is not on scan_en"
  }
}

# pins
# Each port sits on the edge, on one of the layers and within the stretch that the first matching group of the
# pin plan gives.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend failures "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge left }
  if {[$box xMax] == [$die xMax]} { set edge right }
  if {[$box yMin] == [$die yMin]} { set edge bottom }
  if {[$box yMax] == [$die yMax]} { set edge top }
  set along [expr {$edge in {left right} ? [microns [$box yCenter]] : [microns [$box xCenter]]}]
  set planned {}
  foreach group $pin_plan {
    foreach pattern [lindex $group 4] {
      if {![llength $planned] && [string match $pattern $name]} {
        set planned $group
      }
    }
  }
  lassign $planned planned_edge planned_layers start end
  if {![llength $planned]} {
    lappend failures "port $name is in no group of the pin plan"
  } elseif {$edge ne $planned_edge} {
    lappend failures "port $name is on the '$edge' edge, planned '$planned_edge'"
  } elseif {$layer ni $planned_layers} {
    lappend failures "port $name is on $layer, planned $planned_layers"
  } elseif {$along < $start || $along > $end} {
    lappend failures [format "port %s is at %.3f um along the %s edge, planned %.3f to %.3f" $name $along $edge $start $end]
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend failures "port $name is on $layer, above $top_layer"
  }
}

# routing layers
# Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set layer [$tech findLayer [lindex [split $range -] end]]
  if {$layer eq "NULL"} {
    lappend failures "$kind layers $range name no layer"
  } elseif {[$layer getRoutingLevel] > $top_level} {
    lappend failures "$kind layers $range reach above $top_layer"
  }
}
if {[$block getMaxRoutingLayer] > $top_level} {
  lappend failures "the layout routes up to level [$block getMaxRoutingLayer], above $top_layer"
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend failures "special net [$net getName] is not a supply"
  }
}
foreach master [lsort -unique [lmap inst $placed_macros {$inst getMaster}]] {
  if {[$master getName] ni $partitions} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 6} {
          lappend failures "partition [$master getName] has port [$mterm getName] above M6"
        }
      }
    }
  }
}

# outline, channels and bus stripes of the top
if {$hardened} {
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set partition_boxes {}
  foreach inst $placed_macros {
    lappend partition_boxes [$inst getName] [$inst getBBox]
  }

  # north strip
  # In the base outline the north strip of at least 8% of the height holds no partition. The reduced outline
  # is the base less that strip, with the partitions where they were. A top with one outline (the 32-row
  # derivative's) has no strip, and its die is held to the aspect band alone.
  if {![info exists north_strip]} {
    set outline base
    set north_strip 0.0
    set base_height $die_height
  } elseif {$north_strip < $north_strip_share * $base_height - 0.001} {
    lappend failures [format "north strip %.3f um is under %.0f%% of the %.3f um base height" $north_strip \
      [expr {100 * $north_strip_share}] $base_height]
  }
  set expected_height [expr {$outline eq "reduced" ? $base_height - $north_strip : $base_height}]
  if {abs($die_height - $expected_height) > 0.001} {
    lappend failures [format "die height %.3f um, %.3f um expected for the %s outline" $die_height $expected_height $outline]
  }
  if {$outline eq "base"} {
    set strip_bottom [expr {round(($base_height - $north_strip) * $scale)}]
    dict for {name box} $partition_boxes {
      if {[$box yMax] > $strip_bottom} {
        lappend failures "partition $name reaches into the north strip"
      }
    }
    set aspect [expr {$die_width / $die_height}]
    lassign $aspect_band low high
    if {$aspect < $low || $aspect > $high} {
      lappend failures [format "die aspect %.3f is outside %.2f to %.2f" $aspect $low $high]
    }
  }

  # channels
  # The channel on each side of a partition is the gap to the nearest partition that faces it there.
  set widest_channel 0.0
  dict for {name box} $partition_boxes {
    foreach side {east west north south} {
      set nearest ""
      dict for {other other_box} $partition_boxes {
        if {$other eq $name} continue
        set gap ""
        switch $side {
          east { if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} { set gap [expr {[$other_box xMin] - [$box xMax]}] } }
          west { if {[$other_box xMax] <= [$box xMin] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} { set gap [expr {[$box xMin] - [$other_box xMax]}] } }
          north { if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} { set gap [expr {[$other_box yMin] - [$box yMax]}] } }
          south { if {[$other_box yMax] <= [$box yMin] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} { set gap [expr {[$box yMin] - [$other_box yMax]}] } }
        }
        if {$gap ne "" && ($nearest eq "" || $gap < $nearest)} {
          set nearest $gap
        }
      }
      if {$nearest eq ""} continue
      set width [microns $nearest]
      set widest_channel [expr {max($widest_channel, $width)}]
      if {$width > $channel_limit} {
        lappend failures [format "channel %s of %s is %.3f um, over %.0f um" $side $name $width $channel_limit]
      }
    }
  }

  # bus stripes
  # M7 blockages in full-height stripes must cover at least a third of the M7 tracks, and no supply strap may
  # run inside them.
  set m7 [$tech findLayer M7]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        lappend failures "M7 stripe at [microns [$box xMin]] um does not span the die height"
      }
      lappend stripes [list [$box xMin] [$box xMax]]
    }
  }
  set tracks [[$block findTrackGrid $m7] getGridX]
  set reserved 0
  foreach track $tracks {
    foreach stripe $stripes {
      if {$track >= [lindex $stripe 0] && $track <= [lindex $stripe 1]} {
        incr reserved
        break
      }
    }
  }
  set bus_share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0.0}]
  if {$bus_share < $bus_track_share - 0.002} {
    lappend failures [format "M7 stripes reserve %.1f%% of the M7 tracks, under a third" [expr {100 * $bus_share}]]
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        foreach stripe $stripes {
          if {[$box xMin] < [lindex $stripe 1] && [lindex $stripe 0] < [$box xMax]} {
            lappend failures "$net_name strap on M7 at [microns [$box xMin]] um runs inside a bus stripe"
            break
          }
        }
      }
    }
  }
}

foreach failure $failures {
  puts "check_floorplan: $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts [format "check_floorplan: %d macros as planned, utilization %.2f%% (%.1f%% of the row area), keep-outs clear, supplies connected, scan swapped, pins as planned, routing up to %s" \
  [llength $placed_macros] $utilization_pct [expr {100 * $cell_area / $row_area}] $top_layer]
if {$hardened} {
  puts [format "check_floorplan: %s outline %.3f by %.3f um, widest channel %.3f um, M7 stripes reserve %.1f%% of the tracks" \
    $outline $die_width $die_height $widest_channel [expr {100 * $bus_share}]]
}
