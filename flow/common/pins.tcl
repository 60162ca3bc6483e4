# Pin placement by bus

# Return the unplaced signal ports that match any pattern, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] > 0} {
      continue
    }
    set name [$bterm getName]
    # Take a pattern that names a port exactly as that port, since a bus bit
    # such as scan_in[36] reads as a character set when matched as a glob
    foreach pattern $patterns {
      if {$pattern eq $name || [string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread groups of ports evenly along one stretch of a die edge, in the order given, alternating the layers
proc spread_pins {edge begin end layers groups} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set names {}
  foreach group $groups {
    lappend names {*}[ports_matching $group]
  }
  if {[llength $names] == 0} {
    error "no ports for $groups on the $edge edge"
  }
  set pitch [expr {double($end - $begin) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$begin + ($index + 0.5) * $pitch}]
    switch $edge {
      top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "placed %d pins on the %s edge from %.2f to %.2f um, %.3f um apart" \
    [llength $names] $edge $begin $end $pitch]
}

# Stop when a signal port has no pin shape
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin, for example [lrange $missing 0 4]"
  }
}

# Return 1 if the master is a buffer, an inverter or a macro, and 0 for other logic, registers and
# clock gates included
proc passes_port {master} {
  if {[$master isBlock]} {
    return 1
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq "" || [get_property $lib_cell is_clock_gate]} {
    return 0
  }
  foreach property {is_buffer is_inverter} {
    if {[get_property $lib_cell $property]} {
      return 1
    }
  }
  return 0
}

# Put a buffer between each signal port and the logic that it meets directly, leaving out the
# ports held by case analysis
proc buffer_logic_ports {buffer {held {}}} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $held} {
      continue
    }
    set meets_logic 0
    foreach iterm [$net getITerms] {
      if {![passes_port [[$iterm getInst] getMaster]]} {
        set meets_logic 1
      }
    }
    if {!$meets_logic || [llength [get_clocks -quiet [$bterm getName]]]} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer -net_name port_net
    incr count
  }
  puts "buffered $count ports that meet logic"
  return $count
}
