# usage: PB_DB=final.odb PB_LIMIT=20 PB_OUT=report.txt [PB_UNBUFFERED="clk ring_clk"], run by the router (make port-buffers)
# Each port buffer is the first cell on its port's net and stands within PB_LIMIT um of the pin. A port without one
# is listed with the cells that its net reaches, and the ports in PB_UNBUFFERED (the clocks) must have none.

foreach name {PB_DB PB_LIMIT PB_OUT} {
  if {![info exists ::env($name)]} {
    error "port buffer distance: $name is not set"
  }
}
set limit $::env(PB_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  error "port buffer distance: limit '$limit' is not a distance"
}
set unbuffered [expr {[info exists ::env(PB_UNBUFFERED)] ? $::env(PB_UNBUFFERED) : {}}]
if {![file readable $::env(PB_DB)]} {
  error "port buffer distance: cannot read $::env(PB_DB)"
}

# port buffers on a net, and a port buffer that other buffers on the way hide from the port
proc net_instances {net} {
  set names {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]
    }
  }
  return [lsort -unique $names]
}

proc port_buffers_on {net} {
  set buffers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}

proc port_buffers_behind {net} {
  set nets [list $net]
  set path {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend path [$inst getName]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    foreach net $next {
      set found [port_buffers_on $net]
      if {[llength $found]} {
        return [list [[lindex $found 0] getName] [join $path ", "]]
      }
    }
    set nets $next
  }
  return {}
}

read_db $::env(PB_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Manhattan distance from the pin's centre to the buffer's centre
set lines {}
set ports 0
set far 0
set faults 0
set unbuffered_ports 0
set worst 0.0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [$bterm getNet]
  set buffers [port_buffers_on $net]
  if {$name in $unbuffered} {
    if {[llength $buffers]} {
      lappend lines [format "%-28s FAULT   a port buffer on a port listed as unbuffered" $name]
      incr faults
    } else {
      lappend lines [format "%-28s none    unbuffered" $name]
    }
    continue
  }
  incr ports
  if {[llength $buffers] == 0} {
    set behind [port_buffers_behind $net]
    if {[llength $behind]} {
      lappend lines [format "%-28s FAULT   port buffer %s behind %s" $name [lindex $behind 0] [lindex $behind 1]]
      incr faults
    } else {
      lappend lines [format "%-28s none    no port buffer, the net reaches %s" $name [join [net_instances $net] ", "]]
      incr unbuffered_ports
    }
    continue
  }
  if {[llength $buffers] != 1} {
    lappend lines [format "%-28s FAULT   %d port buffers on the port's net" $name [llength $buffers]]
    incr faults
    continue
  }
  set inst [lindex $buffers 0]
  set ibox [$inst getBBox]
  set x [expr {([$ibox xMin] + [$ibox xMax]) / 2.0}]
  set y [expr {([$ibox yMin] + [$ibox yMax]) / 2.0}]
  set distance [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
  set worst [expr {max($worst, $distance)}]
  set verdict ok
  if {$distance > $limit} {
    set verdict far
    incr far
  }
  lappend lines [format "%-28s %-7s %8.2f um  %s" $name $verdict $distance [$inst getName]]
}

set handle [open $::env(PB_OUT) w]
puts $handle [join $lines \n]
set summary [format "port buffer distance: %d ports, %d without a port buffer, %d port buffers over %s um, %d faults, worst %.2f um" \
  $ports $unbuffered_ports $far $limit $faults $worst]
puts $handle $summary
close $handle
puts $summary
if {$ports == 0} {
  error "port buffer distance: no signal port in $::env(PB_DB)"
}
if {$far || $faults} {
  foreach line $lines {
    if {[regexp {^\S+\s+(far|FAULT)} $line]} {
      puts $line
    }
  }
  error "port buffer distance: $far port buffers over $limit um and $faults faults"
}
