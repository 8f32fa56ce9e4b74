#!/usr/bin/env tclsh

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: check.tcl LOG EXIT_STATUS ?MACRO?"
  exit 1
}
lassign $argv log status macro
set test [file rootname [file tail $log]]
set slices {dtg_tb.dut.u_slice0 dtg_tb.dut.u_slice1 dtg_tb.dut.u_slice2 dtg_tb.dut.u_slice3}
set trigger_log dtg_tb.dut.u_frontend.u_trigger_log
set instances [concat $slices [list $trigger_log]]

if {![file readable $log]} {
  puts "memory clock: $test: cannot read $log"
  exit 1
}

# the testbench's verdict, the monitor's lines and the design's own assertions
set failures {}
set bench none
set finished 0
set errors {}
set assertions 0
set checked [dict create]
set violations [dict create]
set handle [open $log]
while {[gets $handle line] >= 0} {
  if {[regexp {^BENCH (PASS|FAIL)} $line -> verdict]} {
    set bench $verdict
  } elseif {[string match "RESULT $test: *" $line]} {
    set finished 1
  } elseif {[regexp {^memory clock: (\S+): (\d+) cycles checked, (\d+) violations; clock pulses } $line \
      -> instance cycles count]} {
    if {[dict exists $checked $instance]} {
      lappend failures "$instance is reported twice"
    }
    dict set checked $instance $cycles
    dict set violations $instance $count
  } elseif {[string match "memory clock error: *" $line]} {
    lappend errors $line
  } elseif {[string match "memory clock*" $line]} {
    lappend failures "unparsed line: $line"
  } elseif {[string match "*immediate assertion failed*" $line]} {
    incr assertions
  }
}
close $handle

# every instance checked in some cycle
if {!$finished} {
  lappend failures "the run ended before its RESULT line"
}
foreach instance $instances {
  if {![dict exists $checked $instance]} {
    lappend failures "$instance has no summary line"
  } elseif {[dict get $checked $instance] == 0} {
    lappend failures "$instance was checked in no cycle"
  }
}
if {[dict size $checked] != [llength $instances]} {
  lappend failures "[dict size $checked] instances reported, [llength $instances] expected"
}
set least [expr {[dict size $checked] ? [tcl::mathfunc::min {*}[dict values $checked]] : 0}]

# the grade as it is: no violation, and the testbench passes
if {$macro eq ""} {
  if {$status != 0} {
    lappend failures "the simulator exited with $status"
  }
  if {$bench ne "PASS"} {
    lappend failures "the testbench gave BENCH $bench"
  }
  dict for {instance count} $violations {
    if {$count} {
      lappend failures "$instance: $count violations"
    }
  }
  foreach line [lrange $errors 0 4] {
    puts $line
  }
  set outcome "BENCH $bench, $least or more cycles checked in each of [dict size $checked] instances, no violation"
}

# a broken copy: violations in every slice and none in the trigger log, with MACRO clocked without a request
if {$macro ne ""} {
  foreach instance $slices {
    if {[dict exists $violations $instance] && [dict get $violations $instance] == 0} {
      lappend failures "$instance: no violation"
    }
  }
  if {[dict exists $violations $trigger_log] && [dict get $violations $trigger_log]} {
    lappend failures "$trigger_log: [dict get $violations $trigger_log] violations"
  }
  set first [lsearch -inline -glob $errors "* $macro clock pulsed without a request"]
  if {$first eq ""} {
    lappend failures "no error line shows $macro clocked without a request"
  }
  set counts {}
  foreach instance $slices {
    if {[dict exists $violations $instance]} {
      lappend counts [dict get $violations $instance]
    }
  }
  set outcome "violations in the slices [join $counts {, }], BENCH $bench, simulator exit $status,\
    $assertions design assertion failures; $first"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "memory clock: $test: $failure"
  }
  exit 1
}
puts "memory clock: $test: $outcome"
