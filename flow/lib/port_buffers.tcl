# Every switching port gets a buffer next to its pin, so that no port meets logic directly and every level drives
# its neighbour's wires with a known cell. Timing-driven placement leaves buffers of its own on some ports, which
# setup repair may later remove (at the top, ring_rst_n then met logic directly). Those are taken out, each
# port gets the level's port buffer, and the port buffers are dont_touch.
# With PORT_BUFFERS_AT_PINS set (the 1.1 GHz grade), placement buffers are removed until none is left on a port's
# net, since placement can leave a chain of them on one port, and the port buffers then go back to their pins.
proc fix_port_buffers {} {
  set block [ord::get_db_block]
  set at_pins [port_buffers_at_pins]
  # remove_buffers keeps a buffer next to a dont_touch cell, such as a port buffer of an earlier placement, and
  # one that it takes for a feedthrough, so the passes end once one removes nothing
  if {$at_pins} {
    set earlier [port_buffers_of $block]
    if {[llength $earlier]} {
      unset_dont_touch [get_cells $earlier]
    }
  }
  set removed 0
  set placement_buffers [placement_buffers_on_ports $block]
  while {[llength $placement_buffers]} {
    # remove_buffers without names strips every buffer in the design
    remove_buffers {*}$placement_buffers
    set remaining [placement_buffers_on_ports $block]
    foreach name $placement_buffers {
      if {$name ni $remaining} {
        incr removed
      }
    }
    set unchanged [expr {$remaining eq $placement_buffers}]
    set placement_buffers $remaining
    if {!$at_pins || $unchanged} break
  }

  # buffer_ports passes over a port whose net reaches a dont_touch cell, and would otherwise buffer the earlier
  # port buffer again
  if {$at_pins && [llength $earlier]} {
    set_dont_touch [get_cells $earlier]
  }
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
  set port_buffers [port_buffers_of $block]
  set_dont_touch [get_cells $port_buffers]
  puts "port buffers: $removed placement buffers on ports replaced, [llength $port_buffers] port buffers"
  if {[llength $placement_buffers]} {
    puts "port buffers: [llength $placement_buffers] placement buffers left on ports: $placement_buffers"
  }
  if {$at_pins} {
    place_port_buffers_at_pins
  }
}

proc port_buffers_at_pins {} {
  return [expr {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)}]
}

# buffer_ports names its buffers inputN and outputN
proc port_buffer {name} {
  return [regexp {^(input|output)\d+$} $name]
}

proc port_buffers_on_net {net} {
  set buffers {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[port_buffer [[$iterm getInst] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
  }
  return $buffers
}

proc port_buffers_of {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[port_buffer [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc placement_buffers_on_ports {block} {
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend port_nets [$bterm getNet]
    }
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(rebuffer|load_slew|max_length|split)\d+$} [$inst getName]] ||
        ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] in $port_nets} {
        lappend buffers [$inst getName]
        break
      }
    }
  }
  return $buffers
}

# Each port buffer back at its pin, for legalization to settle. Placement after an outline change carries the
# buffers toward their logic, and the nets from the pins are then buffered again on the way.
proc place_port_buffers_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set buffers [port_buffers_on_net [$bterm getNet]]
    # the clock ports have none
    if {[llength $buffers] == 0} continue
    if {[llength $buffers] > 1} {
      error "port buffers: [$bterm getName] has [llength $buffers] port buffers"
    }
    set inst [lindex $buffers 0]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "port buffers: $moved port buffers placed at their pins"
}

# From the clock tree on, the grade's port buffers are held beside their pins (FIRM), so that legalization after
# repair, which shifted some by up to 30 um in the crowded east channel of the reduced top, moves the cells around
# them instead. The nets from the pins to them are dont_touch, since hold repair otherwise put its buffers ahead
# of two input port buffers.
proc hold_port_buffers {} {
  if {![port_buffers_at_pins]} return
  set block [ord::get_db_block]
  set held 0
  foreach name [port_buffers_of $block] {
    [$block findInst $name] setPlacementStatus FIRM
    incr held
  }
  set nets 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [port_buffers_on_net $net]]} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  puts "port buffers: $held port buffers held in place, $nets port nets dont_touch"
}
