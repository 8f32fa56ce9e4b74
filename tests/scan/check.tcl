#!/usr/bin/env tclsh
# usage: check.tcl RESULTS CHAINS
# Passes when the testbench's results name every chain once, each with its bits compared and none wrong.

set results [lindex $argv 0]
set chains [lindex $argv 1]
if {![file readable $results]} {
  puts stderr "scan check: cannot read $results"
  exit 1
}

set failures 0
set seen [dict create]
set summary 0
set handle [open $results]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first_mismatch (-?\d+)$} $line \
      -> chain length compared mismatches first]} {
    if {[dict exists $seen $chain]} {
      puts "scan check: chain $chain is reported twice"
      incr failures
    }
    dict set seen $chain 1
    if {$compared == 0} {
      puts "scan check: chain $chain ($length flops) compared no bits"
      incr failures
    } elseif {$mismatches} {
      puts "scan check: chain $chain ($length flops) $mismatches of $compared bits wrong, the first at cycle $first"
      incr failures
    } else {
      puts "scan check: chain $chain ($length flops) $compared bits shifted through"
    }
  } elseif {[regexp {^chains (\d+) cycles (\d+)$} $line -> count cycles]} {
    set summary 1
    if {$count != $chains} {
      puts "scan check: the testbench ran $count chains, $chains expected"
      incr failures
    }
  } else {
    puts "scan check: $results:$number: unparsed line: $line"
    incr failures
  }
}
close $handle

if {!$summary} {
  puts "scan check: the results end before their summary line"
  incr failures
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $seen $chain]} {
    puts "scan check: chain $chain is missing"
    incr failures
  }
}
if {$failures} {
  puts stderr "scan check: $failures failures in $results"
  exit 1
}
puts "scan check: all $chains chains shift"
