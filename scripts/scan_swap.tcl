# Swaps every plain flop for the scan flop of the same size and threshold. SDFH has the same inverted output as
# DFFHQN, so the swap keeps the stored value. Until the chains are stitched each scan input reads its own flop.
set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_exclude]} {
  set scan_exclude {}
}

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "scan: no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$plain getName] -> size flavor]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}__scan_loop]
  }
  $inst rename ${name}__plain
  set flop [odb::dbInst_create $block $scan $name]
  foreach pin {D CLK QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

global_connect
puts "scan: $swapped flops swapped, [llength $kept] kept plain"
foreach name $kept {
  puts "scan: kept $name"
}
