# Every switching port gets a buffer next to its pin, so that no port meets logic directly and every level drives
# its neighbour's wires with a known cell. Timing-driven placement leaves buffers of its own on some ports, which
# setup repair may later remove (at the top, ring_rst_n then met logic directly). Those are taken out, each
# port gets the level's port buffer, and the port buffers are dont_touch.
proc fix_port_buffers {} {
  set block [ord::get_db_block]
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend port_nets [$bterm getNet]
    }
  }
  set placement_buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(rebuffer|load_slew|max_length|split)\d+$} [$inst getName]] ||
        ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] in $port_nets} {
        lappend placement_buffers [$inst getName]
        break
      }
    }
  }
  # remove_buffers without names strips every buffer in the design
  if {[llength $placement_buffers]} {
    remove_buffers {*}$placement_buffers
  }
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
  set port_buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
  set_dont_touch [get_cells $port_buffers]
  puts "port buffers: [llength $placement_buffers] placement buffers on ports replaced, [llength $port_buffers] port buffers"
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
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        lappend buffers $inst
      }
    }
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
