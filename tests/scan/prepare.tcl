#!/usr/bin/env tclsh
# usage: prepare.tcl -out DIR -top MODULE -chains N [-netlist FILE:COPIES]... [-report FILE:OFFSET]... [-model FILE]...
# Writes DIR/run.f for the scan shift testbench: the chain lengths from the stitching reports, numbered from each
# report's offset, and the sources. A chain that several reports give is their segments in series, such as a
# partition's chain lengthened by the top. Fails on a line of a report that it cannot read, a chain that is
# missing or given twice in one report, and a sum of chain lengths that differs from the scan flops in the
# netlists, spare flops left out.

proc fail {message} {
  puts stderr "scan prepare: $message"
  exit 1
}

set netlists {}
set reports {}
set models {}
foreach {option value} $argv {
  switch -- $option {
    -out { set out $value }
    -top { set top $value }
    -chains { set chains $value }
    -netlist { lappend netlists $value }
    -report { lappend reports $value }
    -model { lappend models $value }
    default { fail "unknown option $option" }
  }
}
foreach name {out top chains} {
  if {![info exists $name]} {
    fail "-$name is missing"
  }
}

# chain lengths
set lengths [dict create]
foreach entry $reports {
  lassign [split $entry :] file offset
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set number 0
  set seen {}
  while {[gets $handle line] >= 0} {
    incr number
    if {![regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+) wire_um ([0-9.]+)$} $line \
        -> chain clock length first last wire]} {
      fail "$file:$number: unparsed line: $line"
    }
    set index [expr {$chain + $offset}]
    if {$index in $seen} {
      fail "$file:$number: chain $index is given twice"
    }
    lappend seen $index
    dict incr lengths $index $length
  }
  close $handle
}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is missing"
  }
  incr total [dict get $lengths $chain]
}
if {[dict size $lengths] != $chains} {
  fail "[dict size $lengths] chains reported, $chains expected"
}

# scan flops in the netlists
# A spare flop has its clock, data and scan pins on the net of a tie-low cell and its output open. It is on no
# chain.
proc spare_flops {text} {
  set ties {}
  foreach {line net} [regexp -all -inline -line {^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(([^)]+)\)\s*\);} $text] {
    dict set ties $net 1
  }
  set spares 0
  foreach {statement pins} [regexp -all -inline {\n\s*SDFH\w+\s+\S+\s*\(([^;]*)\);} $text] {
    if {[regexp {\.QN\(} $pins] || ![regexp {\.CLK\(([^)]+)\)} $pins -> clock] || ![dict exists $ties $clock]} {
      continue
    }
    set tied 1
    foreach pin {D SE SI} {
      if {![regexp "\\.$pin\\((\[^)\]+)\\)" $pins -> net] || $net ne $clock} {
        set tied 0
      }
    }
    incr spares $tied
  }
  return $spares
}

set flops 0
set ring_clock 0
foreach entry $netlists {
  lassign [split $entry :] file copies
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^\s*SDFH\w+\s} $text]
  incr count -[spare_flops $text]
  incr flops [expr {$count * $copies}]
  if {[regexp "module $top\\s*\\((\[^)\]*)\\)" $text -> ports] && [lsearch -exact [string map {, { }} $ports] ring_clk] >= 0} {
    set ring_clock 1
  }
}
if {$flops != $total} {
  fail "the chains hold $total flops, the netlists $flops scan flops"
}

file mkdir $out
set handle [open [file join $out run.f] w]
puts $handle "+define+CHAINS=$chains"
puts $handle "+define+DUT=$top"
if {$ring_clock} {
  puts $handle "+define+RING_CLOCK"
}
foreach file $models {
  puts $handle $file
}
foreach entry $netlists {
  puts $handle [lindex [split $entry :] 0]
}
puts $handle [file join [file dirname [info script]] scan_shift_tb.sv]
dict for {chain length} $lengths {
  puts $handle "+length$chain=$length"
}
close $handle
puts "scan prepare: $chains chains, $total flops"
