#!/usr/bin/env tclsh
# usage: swap_east_pins.tcl IN.def OUT.def
# Writes a copy of a placed layout in which the first two signal pins on the east edge, in the file's order,
# have swapped places, for make pin-order-bad.

lassign $argv input output
set file [open $input]
set lines [split [read $file] \n]
close $file

# east edge, then the placement line of every east signal pin
set east ""
set pin ""
set found {}
set index 0
foreach line $lines {
  if {$east eq "" && [regexp {^DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)} $line -> east]} {
  } elseif {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} {
    set pin [expr {[regexp {\+\s*USE\s+SIGNAL} $line] ? $name : ""}]
    set right ""
  } elseif {$pin ne "" && [regexp {\+\s*LAYER\s+\S+\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)} $line -> right]} {
  } elseif {[llength $found] < 2 && $pin ne "" && $right ne "" &&
            [regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y] && $x + $right == $east} {
    lappend found [list $index $pin $x $y]
  }
  incr index
}
if {[llength $found] < 2} {
  puts stderr "swap_east_pins: fewer than two signal pins on the east edge of $input"
  exit 1
}

lassign [lindex $found 0] first_index first_pin first_x first_y
lassign [lindex $found 1] second_index second_pin second_x second_y
regsub {\(\s*-?\d+\s+-?\d+\s*\)} [lindex $lines $first_index] "( $second_x $second_y )" first_line
regsub {\(\s*-?\d+\s+-?\d+\s*\)} [lindex $lines $second_index] "( $first_x $first_y )" second_line
lset lines $first_index $first_line
lset lines $second_index $second_line
set file [open $output w]
puts -nonewline $file [join $lines \n]
close $file
puts "swap_east_pins: $first_pin and $second_pin swapped in $output"
