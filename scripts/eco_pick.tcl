#!/usr/bin/env tclsh
# usage: eco_pick.tcl PATCH_DIR PATCH
# Keeps the fully laid-out trial of the patch with the most setup slack and no hold miss; a trial without its
# final figures has failed and is passed over.
lassign $argv dir patch
set best ""
foreach trial [lsort -dictionary [glob -nocomplain -type d $dir/trial_*]] {
  set summary $trial/final/summary.txt
  if {![file exists $summary] || ![file exists $trial/eco.tcl]} {
    puts "eco pick: [file tail $trial] has no final figures"
    continue
  }
  set file [open $summary]
  set figures [dict create {*}[read $file]]
  close $file
  foreach key {wns_ps hold_wns_ps} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      puts "eco pick: [file tail $trial] has no $key"
      exit 1
    }
  }
  set setup [dict get $figures wns_ps]
  set hold [dict get $figures hold_wns_ps]
  puts [format "eco pick: %s setup %.2f ps hold %.2f ps" [file tail $trial] $setup $hold]
  if {$hold >= 0 && ($best eq "" || $setup > $best_setup)} {
    set best $trial
    set best_setup $setup
  }
}
if {$best eq ""} {
  puts "eco pick: no trial meets hold"
  exit 1
}
puts "eco pick: [file tail $best]"
file copy -force $best/eco.tcl $patch
