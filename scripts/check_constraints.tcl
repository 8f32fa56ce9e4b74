# Fails on an input or output without a delay, an unclocked register or an unconstrained endpoint. Endpoints
# that the level's setup names in unchecked_endpoints, each with its reason there, and the pins of spare flops,
# which are tied low and unclocked, are listed and let pass.
# Names that match nothing are found in the run's log by check_log.tcl.
source flow/lib/spares.tcl
if {![info exists unchecked_endpoints]} {
  set unchecked_endpoints {}
}
set report [file join $build_dir check_setup.txt]
check_setup -verbose > $report
set file [open $report]
set lines [split [read $file] \n]
close $file

set failures 0
set heading ""
set named 1
foreach line $lines {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    if {!$named} {
      puts "check_constraints: $heading"
      incr failures
    }
    set heading $text
    set named 0
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set named 1
  set listed 0
  if {[string match "*unconstrained endpoints*" $heading]} {
    foreach pattern $unchecked_endpoints {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {$inst ne "NULL" && [spare_flop $inst]} {
    puts "check_constraints: spare flop: $heading $name"
  } elseif {$listed} {
    puts "check_constraints: listed as unchecked: $name"
  } else {
    puts "check_constraints: $heading $name"
    incr failures
  }
}
if {!$named} {
  puts "check_constraints: $heading"
  incr failures
}
if {$failures} {
  error "check_constraints: the constraints leave $failures paths or ports unchecked"
}
puts "check_constraints: every endpoint constrained"
