#!/usr/bin/env tclsh
# usage: handoff_manifest.tcl FOLDER FILE...
# Writes FOLDER/manifest.txt with each file's size, view and corner, and fails when a file is missing or empty,
# when FOLDER holds a file that is not named, or when a name matches no kind of view.

if {[llength $argv] < 2} {
  puts stderr "usage: handoff_manifest.tcl FOLDER FILE..."
  exit 2
}
set folder [lindex $argv 0]
set names [lsort [lrange $argv 1 end]]

# kinds of view by file name, first match wins
set kinds {
  *.gds {layout (GDSII), cells merged, memories empty} -
  *.lef {abstract (LEF): pins, supply pins and blockages} -
  *_slow.lib {timing model (Liberty), functional mode} {SS, 0.63 V, 100 C}
  *_typical.lib {timing model (Liberty), functional mode} {TT, 0.70 V, 25 C}
  *_fast.lib {timing model (Liberty), functional mode} {FF, 0.77 V, 0 C}
  *.v {netlist (Verilog) without fill cells} -
  *_ss_tt_ff.spef {parasitics (SPEF), one extraction} {SS, TT and FF}
  *_pins.txt {pin placement from the final DEF} -
  *_func.sdc {constraints (SDC), functional mode} {every corner}
  *_shift.sdc {constraints (SDC), scan shift mode} {every corner}
  pin_comparison.txt {pins against the base outline} -
  *.png {picture of the final layout without supply straps} -
}

set failures 0
set rows {}
foreach name $names {
  set path [file join $folder $name]
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "handoff_manifest: $path is missing or empty"
    incr failures
    continue
  }
  set found 0
  foreach {pattern view corner} $kinds {
    if {[string match $pattern $name]} {
      lappend rows [format "%-28s %11d  %-52s %s" $name [file size $path] $view $corner]
      set found 1
      break
    }
  }
  if {!$found} {
    puts stderr "handoff_manifest: no kind of view for $name"
    incr failures
  }
}
foreach path [glob -nocomplain -types f -directory $folder *] {
  set name [file tail $path]
  if {$name ne "manifest.txt" && $name ni $names} {
    puts stderr "handoff_manifest: $path is not a hand-off file"
    incr failures
  }
}
if {$failures} {
  exit 1
}

set file [open [file join $folder manifest.txt] w]
puts $file [format "%-28s %11s  %-52s %s" file bytes view corner]
puts $file [join $rows \n]
close $file
puts "handoff_manifest: [llength $rows] files in $folder"
