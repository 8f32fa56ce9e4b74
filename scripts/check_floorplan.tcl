# Holds the layout to its floorplan: macros legal and as planned, supplies connected, scan swapped, pins on
# their edge. Every failure is listed before the script stops.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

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
  set grid [[ord::get_db_tech] getManufacturingGrid]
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
  if {[string match SDFH* $master] && ![on_scan_enable [[$inst findITerm SE] getNet]]} {
    lappend failures "scan flop [$inst getName] is not on scan_en"
  }
}

# pins
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend failures "port [$bterm getName] has no pin"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge left }
  if {[$box xMax] == [$die xMax]} { set edge right }
  if {[$box yMin] == [$die yMin]} { set edge bottom }
  if {[$box yMax] == [$die yMax]} { set edge top }
  set planned ""
  foreach group $pin_plan {
    foreach pattern [lindex $group 4] {
      if {$planned eq "" && [string match $pattern [$bterm getName]]} {
        set planned [lindex $group 0]
      }
    }
  }
  if {$edge ne $planned} {
    lappend failures "port [$bterm getName] is on the '$edge' edge, planned '$planned'"
  }
}

foreach failure $failures {
  puts "check_floorplan: $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: [llength $placed_macros] macros as planned, supplies connected, scan swapped, pins on their edges"
