#!/usr/bin/env tclsh
# usage: spare_use.tcl LEVEL:NETLIST:COPIES...
# Sorts the spare cells of each level's final netlist into used and left, then totals them over every copy of
# each level. A spare (instance spare_GROUP_KIND, the tie cell aside) is left while every input is on its
# group's tie net spare_GROUP_low and its output is open, and used once an input is on another net. Exits 1 on
# a spare that is neither, an open input, an unknown kind or pin, a group without its tie cell, or a netlist
# without spares.

proc fail {message} {
  puts stderr "spare_use: $message"
  exit 1
}

if {![llength $argv]} {
  fail "no netlist given"
}

# inputs and output of each kind of the spare mix
set kinds {
  inv0 {A Y}
  inv1 {A Y}
  buf {A Y}
  nand2 {{A B} Y}
  nor2 {{A B} Y}
  aoi21 {{A1 A2 B} Y}
  oai21 {{A1 A2 B} Y}
  xor2 {{A B} Y}
  flop {{CLK D SE SI} QN}
}

set total_used 0
set total_left 0
set used_list {}
puts [format "%-16s %6s %6s %6s %6s" level copies spares used left]
foreach entry $argv {
  lassign [split $entry :] level netlist copies
  if {![string is integer -strict $copies] || $copies < 1} {
    fail "no copy count in $entry"
  }
  if {![file readable $netlist]} {
    fail "cannot read $netlist"
  }
  set handle [open $netlist]
  set text [read $handle]
  close $handle

  set ties {}
  set spares {}
  foreach statement [split $text \;] {
    if {![regexp {^\s*(\w+)\s+spare_(\d+)_(\w+)\s*\((.*)\)\s*$} $statement -> cell group kind body]} continue
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]*)\s*\)} $body] {
      dict set pins $pin $net
    }
    if {$kind eq "tie"} {
      if {[dict exists $pins L] && [dict get $pins L] eq "spare_${group}_low"} {
        dict set ties $group 1
      }
      continue
    }
    lappend spares [list spare_${group}_$kind $cell $group $kind $pins]
  }
  if {![llength $spares]} {
    fail "no spare cells in $netlist"
  }

  set used 0
  set left 0
  foreach spare $spares {
    lassign $spare name cell group kind pins
    if {![dict exists $kinds $kind]} {
      fail "$level: $name is of no spare kind ($kind)"
    }
    if {![dict exists $ties $group]} {
      fail "$level: group $group has no tie cell on spare_${group}_low"
    }
    lassign [dict get $kinds $kind] inputs output
    dict for {pin net} $pins {
      if {$pin ni $inputs && $pin ne $output} {
        fail "$level: $name ($cell) has no pin $pin"
      }
    }
    set tied 1
    foreach pin $inputs {
      if {![dict exists $pins $pin] || [dict get $pins $pin] eq ""} {
        fail "$level: input $pin of $name is open"
      }
      if {[dict get $pins $pin] ne "spare_${group}_low"} {
        set tied 0
      }
    }
    set driven [expr {[dict exists $pins $output] && [dict get $pins $output] ne ""}]
    if {$tied && $driven} {
      fail "$level: $name drives [dict get $pins $output] while every input is on spare_${group}_low"
    }
    if {!$tied && !$driven} {
      fail "$level: $name is off spare_${group}_low, but its output is open"
    }
    if {$tied} {
      incr left
    } else {
      incr used
      lappend used_list "$level $name $cell"
    }
  }
  puts [format "%-16s %6d %6d %6d %6d" $level $copies [llength $spares] $used $left]
  incr total_used [expr {$copies * $used}]
  incr total_left [expr {$copies * $left}]
}
foreach line $used_list {
  puts "spare used: $line"
}
puts "block spare cells used $total_used left $total_left"
