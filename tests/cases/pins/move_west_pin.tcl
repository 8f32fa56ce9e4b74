#!/usr/bin/env tclsh
# usage: move_west_pin.tcl IN.def OUT.def
# Writes a copy of a placed layout with its first west pin moved one M4 track (48 nm) north, for
# make compare-pins-bad.

lassign $argv input output
set file [open $input]
set lines [split [read $file] \n]
close $file

set west ""
set pin ""
set moved ""
set result {}
foreach line $lines {
  if {$west eq "" && [regexp {^DIEAREA\s*\(\s*(-?\d+)\s+-?\d+\s*\)} $line -> west]} {
  } elseif {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
    set pin [expr {[regexp {\+\s*USE\s+SIGNAL} $line] ? $name : ""}]
    set left ""
  } elseif {$pin ne "" && [regexp {\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)} $line -> left]} {
  } elseif {$moved eq "" && $pin ne "" && $left ne "" &&
            [regexp {^(.*\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$} $line -> head x gap y tail] &&
            $x + $left == $west} {
    set line "$head$x$gap[expr {$y + 48}]$tail"
    set moved $pin
  }
  lappend result $line
}
if {$moved eq ""} {
  puts stderr "move_west_pin: no pin on the west edge of $input"
  exit 1
}
set file [open $output w]
puts -nonewline $file [join $result \n]
close $file
puts "move_west_pin: $moved moved 48 nm north in $output"
