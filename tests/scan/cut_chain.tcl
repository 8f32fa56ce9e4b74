#!/usr/bin/env tclsh
# usage: cut_chain.tcl NETLIST REPORT CHAIN OUT
# Writes a copy of the netlist in which the last flop of one chain takes a constant as its scan input, for the
# scan shift simulation to fail on.

lassign $argv netlist report chain out
set handle [open $report]
set last ""
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) .* last (\S+) wire_um} $line -> number name] && $number == $chain} {
    set last [string map {\\ {}} $name]
  }
}
close $handle
if {$last eq ""} {
  puts stderr "cut_chain: no chain $chain in $report"
  exit 1
}

set handle [open $netlist]
set text [read $handle]
close $handle
set start [string first "\\$last " $text]
if {$start < 0} {
  set start [string first " $last " $text]
}
set pin [string first ".SI(" $text $start]
set end [string first ")" $text $pin]
if {$start < 0 || $pin < 0 || [string first ";" $text $start] < $pin} {
  puts stderr "cut_chain: no scan input of $last in $netlist"
  exit 1
}
set handle [open $out w]
puts -nonewline $handle [string replace $text $pin $end ".SI(1'b0)"]
close $handle
puts "cut_chain: $last of chain $chain takes 1'b0 in $out"
