#!/usr/bin/env tclsh
# usage: cut_reset.tcl NETLIST INSTANCE PIN OUT
# Writes a copy of the netlist in which the pin of one instance is left unconnected, and fails unless the
# connection is found exactly once.

lassign $argv netlist instance pin out
if {![file readable $netlist]} {
  puts stderr "cut_reset: cannot read $netlist"
  exit 1
}
set handle [open $netlist]
set text [read $handle]
close $handle

# the instance runs from its name to the semicolon that ends its connections
set start [string first " $instance (" $text]
if {$start < 0 || [string first " $instance (" $text [expr {$start + 1}]] >= 0} {
  puts stderr "cut_reset: instance $instance is not found exactly once in $netlist"
  exit 1
}
set end [string first ";" $text $start]
set body [string range $text $start $end]
set cut [regsub -all "\\.${pin}\\(\[^()\]*\\)" $body ".${pin}()" body]
if {$cut != 1} {
  puts stderr "cut_reset: $instance has $cut connections of pin $pin"
  exit 1
}
set handle [open $out w]
puts -nonewline $handle [string replace $text $start $end $body]
close $handle
puts "cut_reset: $instance.$pin left unconnected in $out"
