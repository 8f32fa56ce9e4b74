#!/usr/bin/env tclsh
# usage: shorten_arc.tcl IN.lib OUT.lib PORT PS
# Writes a copy of a timing model in which the clock-to-output arc of PORT is PS shorter in every entry of its
# cell_rise and cell_fall tables, the early ones (the groups with an sdf_cond) and the late ones alike, for make
# model-check-bad.

if {[llength $argv] != 4} {
  puts stderr "usage: shorten_arc.tcl IN.lib OUT.lib PORT PS"
  exit 2
}
lassign $argv source_file target_file port amount
set handle [open $source_file]
set lines [split [read $handle] \n]
close $handle

proc depth_change {line} {
  expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}
}

# the table lines of one timing group, shortened if it is a clock-to-output arc
proc shorten {group} {
  global amount edited
  if {![regexp {timing_type : rising_edge;} [join $group \n]]} {
    return $group
  }
  set table ""
  set result {}
  foreach line $group {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
      set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {max(0.0, $value - $amount)}] }] ,]
      set line $head$numbers$tail
      incr edited
    } elseif {[regexp {^\s*\}} $line]} {
      set table ""
    }
    lappend result $line
  }
  return $result
}

set edited 0
set output {}
set in_port 0
set port_depth 0
set group {}
set group_depth 0
foreach line $lines {
  if {!$in_port && [string first "pin(\"$port\")" $line] >= 0} {
    set in_port 1
    set port_depth 0
  }
  if {!$in_port} {
    lappend output $line
    continue
  }
  if {$group_depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set group_depth [depth_change $line]
    incr port_depth $group_depth
    continue
  }
  if {$group_depth > 0} {
    lappend group $line
    set change [depth_change $line]
    incr group_depth $change
    incr port_depth $change
    if {$group_depth == 0} {
      lappend output {*}[shorten $group]
    }
    continue
  }
  lappend output $line
  incr port_depth [depth_change $line]
  if {$port_depth <= 0} {
    set in_port 0
  }
}
if {$edited == 0} {
  puts stderr "shorten_arc: no clock-to-output arc of $port in $source_file"
  exit 1
}
set handle [open $target_file w]
puts -nonewline $handle [join $output \n]
close $handle
puts "shorten_arc: $edited table rows of $port $amount ps shorter in $target_file"
