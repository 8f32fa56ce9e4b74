#!/usr/bin/env tclsh
# usage: placed_size.tcl LEVEL:NETLIST:COPIES...
# Counts the placed standard cells of each level's final netlist, clock tree, repair and hold buffers included,
# and taps, end caps, fill and decap left out, then the block's total over every copy of each level. Spare cells
# and their tie cells (instances spare_GROUP_KIND) are counted apart from the function cells.

proc fail {message} {
  puts stderr "placed_size: $message"
  exit 1
}

if {![llength $argv]} {
  fail "no netlist given"
}

set total 0
set total_spares 0
puts [format "%-16s %6s %8s %9s %8s %11s %6s %6s" level copies cells registers buffers clock_gates taps spares]
foreach entry $argv {
  lassign [split $entry :] level netlist copies
  if {![string is integer -strict $copies] || $copies < 1} {
    fail "no copy count in $entry"
  }
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  set counts [dict create cells 0 registers 0 buffers 0 clock_gates 0 taps 0 spares 0]
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s+\(} $line -> cell name]} continue
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $cell -> base]} continue
    if {[regexp {^spare_\d+_\w+$} $name]} {
      dict incr counts spares
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
      dict incr counts registers
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $base]} {
      dict incr counts buffers
    } elseif {[string match ICG* $base]} {
      dict incr counts clock_gates
    }
  }
  close $handle
  if {[dict get $counts cells] == 0} {
    fail "no standard cells in $netlist"
  }
  puts [format "%-16s %6d %8d %9d %8d %11d %6d %6d" $level $copies {*}[dict values $counts]]
  incr total [expr {$copies * [dict get $counts cells]}]
  incr total_spares [expr {$copies * [dict get $counts spares]}]
}
puts "block placed cells $total"
puts "block spare cells $total_spares"
