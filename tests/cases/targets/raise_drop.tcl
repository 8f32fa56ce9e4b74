#!/usr/bin/env tclsh
# usage: raise_drop.tcl REPORT OUT PERCENT
# Writes a copy of a sign-off report in which every rail's static IR drop reads PERCENT, and fails when the
# report has no drop to change.

lassign $argv report out percent
set handle [open $report]
set text [read $handle]
close $handle
set changed [regsub -all {("name": "drop/[^"]+",\s*"status": "[a-z]+",\s*"text": ")[0-9.eE+-]+ %} $text \
  "\\1$percent %" text]
if {$changed == 0} {
  puts stderr "raise_drop: no drop in $report"
  exit 1
}
file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
puts "raise_drop: $changed drops in $out read $percent%"
