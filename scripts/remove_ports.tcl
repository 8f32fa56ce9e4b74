#!/usr/bin/env tclsh
# usage: remove_ports.tcl IN.v OUT.v PORT...
# Copies a flat gate netlist without the named ports: they leave the port list and the declarations, and the
# cell pins on them are left open.

lassign $argv source target
set ports [lrange $argv 2 end]
if {![file readable $source] || ![llength $ports]} {
  puts stderr "remove_ports: usage IN.v OUT.v PORT..."
  exit 2
}
set file [open $source]
set text [read $file]
close $file

foreach port $ports {
  set header {([(,])\s*}
  append header $port {\s*(?=[,)])}
  if {![regsub -all $header $text {\1} text]} {
    puts stderr "remove_ports: no port $port in $source"
    exit 1
  }
  regsub -all {\(\s*,} $text {(} text
  regsub -all {,\s*\)} $text {)} text

  set declaration {\n\s*(input|output|inout|wire)\s*(\[[0-9:]+\])?\s*}
  append declaration $port {\s*;}
  regsub -all $declaration $text {} text

  set connection {\.([A-Za-z0-9_]+)\(\s*}
  append connection $port {(\[[0-9]+\])?\s*\)}
  regsub -all $connection $text {.\1()} text
}

set file [open $target w]
puts -nonewline $file $text
close $file
