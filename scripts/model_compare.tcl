#!/usr/bin/env tclsh
# usage: model_compare.tcl LEVEL CORNER MODEL.txt NETLIST.txt
# Compares the port figures that scripts/model_check.tcl wrote for a level's Liberty model and for its final
# netlist at one corner. Each figure's optimism is how much more margin the model gives than the netlist, in ps:
# model less netlist for the setup and hold slack of an input, netlist less model for the latest arrival at an
# output (clock to output for setup outside), and model less netlist for the earliest arrival at an output
# (clock to output for hold outside). A negative optimism is pessimism. The model passes when every figure's
# optimism is at most 2 ps and its pessimism at most 10 ps. Fails on a missing file, an unparsed line, a port
# or a figure that only one report has, or a level without any figure.
set most_optimistic 2.0
set most_pessimistic 10.0
set shown 10

if {[llength $argv] != 4} {
  puts stderr "usage: model_compare.tcl LEVEL CORNER MODEL.txt NETLIST.txt"
  exit 2
}
lassign $argv level corner model_file netlist_file
set label "model check $level $corner"
set faults {}

# a fault and how far it is past its limit; the others come first
proc fault {text {excess Inf}} {
  global faults
  lappend faults [list $excess $text]
}

# {port {kind figures}} of one report, where figures is a dict of name and value or none
proc read_figures {file view} {
  global level corner
  set ports {}
  if {![file readable $file]} {
    fault "cannot read the $view figures $file"
    return $ports
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne "model check figures $level $view $corner"} {
    fault "$file does not begin with the figures of $level on the $view at $corner"
  }
  if {![regexp {^end (\d+) ports$} [lindex $lines end] -> count] || $count != [llength $lines] - 2} {
    fault "$file does not end with the count of its ports"
  }
  set value {(-?\d+\.\d+|none)}
  foreach line [lrange $lines 1 end-1] {
    if {[regexp "^port (\\S+) input setup $value hold $value\$" $line -> port setup hold]} {
      set entry [list input [dict create setup $setup hold $hold]]
    } elseif {[regexp "^port (\\S+) output max $value min $value\$" $line -> port max min]} {
      set entry [list output [dict create max $max min $min]]
    } elseif {[regexp {^port (\S+) (clock|inout|model_only)$} $line -> port kind]} {
      set entry [list $kind {}]
    } else {
      fault "unparsed line in $file: $line"
      continue
    }
    if {[dict exists $ports $port]} {
      fault "$port stands twice in $file"
    }
    dict set ports $port $entry
  }
  return $ports
}

set model [read_figures $model_file model]
set netlist [read_figures $netlist_file netlist]

# ports on either side
foreach port [lsort -dictionary -unique [concat [dict keys $model] [dict keys $netlist]]] {
  foreach {view other} [list model $netlist netlist $model] {
    if {![dict exists [set $view] $port]} {
      fault "port $port is missing in the $view report"
    }
  }
}

# figures
set compared 0
set untimed 0
set worst_optimism ""
set worst_pessimism ""
dict for {port entry} $model {
  if {![dict exists $netlist $port]} continue
  lassign $entry kind model_figures
  lassign [dict get $netlist $port] netlist_kind netlist_figures
  if {$kind ne $netlist_kind} {
    fault "port $port is an $kind on the model and an $netlist_kind on the netlist"
    continue
  }
  if {$kind eq "model_only"} {
    fault "port $port is a pin of the model that the netlist does not have"
    continue
  }
  dict for {figure model_value} $model_figures {
    set netlist_value [dict get $netlist_figures $figure]
    if {$model_value eq "none" && $netlist_value eq "none"} {
      incr untimed
      continue
    }
    if {$model_value eq "none" || $netlist_value eq "none"} {
      fault "port $port $figure is $model_value on the model and $netlist_value on the netlist"
      continue
    }
    set optimism [expr {$figure eq "max" ? $netlist_value - $model_value : $model_value - $netlist_value}]
    incr compared
    if {$worst_optimism eq "" || $optimism > [lindex $worst_optimism 0]} {
      set worst_optimism [list $optimism "$figure $port"]
    }
    if {$worst_pessimism eq "" || $optimism < [lindex $worst_pessimism 0]} {
      set worst_pessimism [list $optimism "$figure $port"]
    }
    if {$optimism > $most_optimistic} {
      fault [format "port %s %s %.2f ps optimistic (model %s, netlist %s ps)" $port $figure $optimism \
        $model_value $netlist_value] [expr {$optimism - $most_optimistic}]
    } elseif {-$optimism > $most_pessimistic} {
      fault [format "port %s %s %.2f ps pessimistic (model %s, netlist %s ps)" $port $figure [expr {-$optimism}] \
        $model_value $netlist_value] [expr {-$optimism - $most_pessimistic}]
    }
  }
}
if {$compared == 0} {
  fault "no figure was compared"
}

# report, the faults furthest past their limits first
foreach fault [lrange [lsort -real -decreasing -index 0 $faults] 0 $shown-1] {
  puts "$label: [lindex $fault 1]"
}
if {[llength $faults] > $shown} {
  puts "$label: and [expr {[llength $faults] - $shown}] more faults"
}
set summary [format "%s: %d ports, %d figures compared, %d untimed on both" $label [dict size $netlist] $compared \
  $untimed]
if {$compared} {
  append summary [format ", most optimistic %+.2f ps (%s), most pessimistic %+.2f ps (%s)" \
    [lindex $worst_optimism 0] [lindex $worst_optimism 1] [lindex $worst_pessimism 0] [lindex $worst_pessimism 1]]
}
if {[llength $faults]} {
  puts "$summary, FAIL with [llength $faults] faults"
  exit 1
}
puts "$summary, pass"
