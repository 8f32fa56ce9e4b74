#!/usr/bin/env tclsh
# usage: check_log.tcl LOG
# Fails when a constraint in the run named an object that does not exist, or did nothing.

set log [lindex $argv 0]
if {![file readable $log]} {
  puts stderr "check_log: cannot read $log"
  exit 2
}
set file [open $log]
set findings 0
while {[gets $file line] >= 0} {
  if {[regexp {^\[(WARNING|ERROR) STA-\d+\].*(not found|does nothing|no matches)} $line]} {
    puts "check_log: $line"
    incr findings
  }
}
close $file
if {$findings} {
  puts stderr "check_log: $findings constraint lines match nothing in $log"
  exit 1
}
puts "check_log: every constraint matched in $log"
