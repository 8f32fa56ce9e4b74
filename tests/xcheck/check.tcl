#!/usr/bin/env tclsh
# usage: check.tcl RESULTS
# Passes when the testbench judged every control output in cycles after the resets and found none of them
# unknown.

set results [lindex $argv 0]
if {![file readable $results]} {
  puts stderr "xcheck: cannot read $results"
  exit 1
}

set expected {trig_pulse m_axis_dens_tvalid m_axis_dens_tlast ring_sdo}
# with scan_en low a scan output shows the last flop of its chain, a data register that no reset clears,
# so it is reported but is not a control output
set reported {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend reported "scan_out\[$chain\]"
}

set failures 0
set seen [dict create]
set reported_seen [dict create]
set summary 0
set handle [open $results]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^output (\S+) judged (\d+) unknown (\d+) first_unknown_ns (-?[0-9.]+)$} $line \
      -> name judged unknown first]} {
    if {[dict exists $seen $name]} {
      puts "xcheck: $name is reported twice"
      incr failures
    }
    if {$name in $reported} {
      puts "xcheck: $name, a data output with scan_en low, unknown in $unknown of $judged cycles (not judged)"
      dict set reported_seen $name 1
      continue
    }
    dict set seen $name 1
    if {$judged == 0} {
      puts "xcheck: $name was judged in no cycle"
      incr failures
    } elseif {$unknown} {
      puts "xcheck: $name unknown in $unknown of $judged cycles, the first at $first ns"
      incr failures
    } else {
      puts "xcheck: $name known in all $judged cycles"
    }
  } elseif {[regexp {^cycles (\d+) triggers (\d+) density_beats (\d+)$} $line -> cycles triggers beats]} {
    set summary 1
    puts "xcheck: $cycles core cycles, $triggers triggers, $beats density beats"
    if {$triggers == 0 || $beats == 0} {
      puts "xcheck: the run raised no trigger or moved no density beat, so the outputs were not exercised"
      incr failures
    }
  } else {
    puts "xcheck: $results:$number: unparsed line: $line"
    incr failures
  }
}
close $handle

if {!$summary} {
  puts "xcheck: the results end before their summary line"
  incr failures
}
foreach name $expected {
  if {![dict exists $seen $name]} {
    puts "xcheck: $name is missing"
    incr failures
  }
}
foreach name $reported {
  if {![dict exists $reported_seen $name]} {
    puts "xcheck: $name is missing"
    incr failures
  }
}
if {[dict size $seen] != [llength $expected]} {
  puts "xcheck: [dict size $seen] outputs reported, [llength $expected] expected"
  incr failures
}
if {$failures} {
  puts stderr "xcheck: $failures failures in $results"
  exit 1
}
puts "xcheck: no control output unknown after the resets"
