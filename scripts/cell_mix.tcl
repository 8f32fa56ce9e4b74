#!/usr/bin/env tclsh
# usage: cell_mix.tcl NETLIST [LIMIT_PCT]
# Counts the cells of a flat netlist by threshold voltage and fails when SLVT is above the limit.

set netlist [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 32.0}]
if {![file readable $netlist]} {
  puts stderr "cell_mix: cannot read $netlist"
  exit 2
}

set counts [dict create R 0 L 0 SL 0 macro 0 partition 0 other 0]
set registers 0
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s+\(} $line -> cell]} continue
  if {$cell in {module input output inout wire assign}} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
    dict incr counts $flavor
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      incr registers
    }
  } elseif {[string match fakeram* $cell]} {
    dict incr counts macro
  } elseif {[string match dtg_* $cell]} {
    dict incr counts partition
  } else {
    dict incr counts other
  }
}
close $file

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts stderr "cell_mix: no standard cells found in $netlist"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d registers %d RVT %d LVT %d SLVT %d macros %d partitions %d other %d" $cells $registers \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts macro] \
  [dict get $counts partition] [dict get $counts other]]
puts [format "slvt_share_pct %.1f limit %.1f" $share $limit]
if {[dict get $counts other] > 0} {
  puts stderr "cell_mix: cells of no known library in $netlist"
  exit 1
}
if {$share > $limit} {
  puts stderr "cell_mix: SLVT share above the limit"
  exit 1
}
