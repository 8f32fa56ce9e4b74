#!/usr/bin/env tclsh
# usage: handoff_check_sdc.tcl SDC...
# Fails unless each file holds constraints alone: no command that reads another file or the environment, no
# name of a file or folder, in commands or in comments, no clock reference left to a procedure and no library
# of one corner.

if {![llength $argv]} {
  puts stderr "usage: handoff_check_sdc.tcl SDC..."
  exit 2
}
set readers {source read_sdc include open exec load package glob file}
set extensions {tcl sdc lib gz lef def spef gds odb toml json}
set reader_pattern "(^|\\\[|;)\\s*([join $readers |])\\M"
set path_pattern "(^|\\s|\\{|\")(/|~|\\./|\\.\\./)\\S*"
set extension_pattern "\\.([join $extensions |])\\M"
set failures 0
foreach path $argv {
  if {![file readable $path] || [file size $path] == 0} {
    puts "handoff_check_sdc: $path is missing or empty"
    incr failures
    continue
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set number 0
  set clocks 0
  set findings {}
  foreach line $lines {
    incr number
    if {[regexp {^\s*create_clock\M} $line]} {
      incr clocks
    }
    if {[regexp $reader_pattern $line -> -> command]} {
      lappend findings "line $number runs $command: [string trim $line]"
    }
    if {[regexp $path_pattern $line path_name]} {
      lappend findings "line $number names the path [string trim $path_name]"
    }
    if {[regexp $extension_pattern $line extension]} {
      lappend findings "line $number names a $extension file: [string trim $line]"
    }
    if {[regexp {env\(} $line]} {
      lappend findings "line $number reads the environment: [string trim $line]"
    }
    if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M|\{\*\}\$} $line]} {
      lappend findings "line $number leaves a clock reference unresolved: [string trim $line]"
    }
    if {[regexp {\s-library\s+(\S+)} $line -> library]} {
      lappend findings "line $number names the library $library, which holds one corner: [string trim $line]"
    }
  }
  if {!$clocks} {
    lappend findings "no create_clock, so the file is not a mode's constraints"
  }
  foreach finding $findings {
    puts "handoff_check_sdc: $path: $finding"
  }
  if {[llength $findings]} {
    incr failures
  } else {
    puts "handoff_check_sdc: $path stands alone, with [expr {$clocks == 1 ? "one clock" : "$clocks clocks"}]"
  }
}
exit [expr {$failures > 0}]
