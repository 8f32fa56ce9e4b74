#!/usr/bin/env tclsh
# usage: clock_gate_models.tcl OUT SKIP LIBERTY...
# Writes a simulation model for every integrated clock gate of the Liberty files, which carry no function that a
# netlist writer can read, and leaves out the cells named in SKIP (a comma-separated list) that have a model of
# their own. Fails when a file cannot be read or no clock gate is found.

lassign $argv out skip
set skipped [split $skip ,]
set cells {}
foreach liberty [lrange $argv 2 end] {
  if {![file readable $liberty]} {
    puts stderr "clock_gate_models: cannot read $liberty"
    exit 1
  }
  set handle [open $liberty]
  if {[string match *.gz $liberty]} {
    zlib push gunzip $handle
  }
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell\s*:\s*"?latch_posedge_precontrol"?} $line]} {
      if {$cell ni $skipped && $cell ni $cells} {
        lappend cells $cell
      }
    } elseif {$cell ne "" && [regexp {clock_gating_integrated_cell} $line]} {
      puts stderr "clock_gate_models: $cell in $liberty is a kind of clock gate that has no model here"
      exit 1
    }
  }
  close $handle
}
if {![llength $cells]} {
  puts stderr "clock_gate_models: no clock gate found"
  exit 1
}

# latch open while the clock is low, then the AND, as the pins CLK, ENA, SE and GCLK of the kit's gates
set handle [open $out w]
puts $handle "// written by scripts/clock_gate_models.tcl from the Liberty's clock gates"
foreach cell [lsort $cells] {
  puts $handle "module $cell (input CLK, input ENA, input SE, output GCLK);"
  puts $handle "  reg enable_latched;"
  puts $handle "  always @(CLK or ENA or SE)"
  puts $handle "    if (!CLK)"
  puts $handle "      enable_latched = ENA | SE;"
  puts $handle "  assign GCLK = CLK & enable_latched;"
  puts $handle "endmodule"
}
close $handle
puts "clock_gate_models: [llength $cells] clock gates"
