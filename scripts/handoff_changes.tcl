#!/usr/bin/env tclsh
# usage: handoff_changes.tcl FOLDER RELEASE_FOLDER
# Adds to FOLDER/manifest.txt which hand-off files differ by content from those of the same name in the
# release's hand-off folder, which are new and which are gone, and prints one line of the changed files. Fails
# when either manifest is missing. A GDS that is streamed again differs in the time stamps of its records even
# where its shapes are the same.

if {[llength $argv] != 2} {
  puts stderr "usage: handoff_changes.tcl FOLDER RELEASE_FOLDER"
  exit 2
}
lassign $argv folder release

proc files_of {folder} {
  set manifest [file join $folder manifest.txt]
  if {![file isfile $manifest]} {
    puts stderr "handoff_changes: $manifest is missing"
    exit 1
  }
  set names {}
  foreach path [glob -nocomplain -types f -directory $folder *] {
    if {[file tail $path] ne "manifest.txt"} {
      lappend names [file tail $path]
    }
  }
  lsort $names
}

proc same {first second} {
  if {[file size $first] != [file size $second]} {
    return 0
  }
  set a [open $first rb]
  set b [open $second rb]
  set equal 1
  while {$equal} {
    set block [read $a 1048576]
    if {$block ne [read $b 1048576]} {
      set equal 0
    }
    if {[eof $a]} break
  }
  close $a
  close $b
  return $equal
}

set now [files_of $folder]
set was [files_of $release]
set rows {}
set changed {}
foreach name [lsort -unique [concat $now $was]] {
  if {$name ni $was} {
    set state new
  } elseif {$name ni $now} {
    set state gone
  } elseif {[same [file join $folder $name] [file join $release $name]]} {
    set state unchanged
  } else {
    set state changed
  }
  if {$state ne "unchanged"} {
    lappend changed $name
  }
  lappend rows [format "%-28s %s" $name $state]
}

set handle [open [file join $folder manifest.txt] a]
puts $handle ""
puts $handle "changes since release 1.1, by content against $release"
puts $handle [join $rows \n]
close $handle
puts "handoff: [file tail $folder] against release 1.1: [llength $changed] of [llength $rows] files differ[expr {[llength $changed] ? " ([join $changed {, }])" : ""}]"
