# Pin placement by bus

# Return the signal ports that match any of the patterns, in bus order; ports placed before are left out
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] > 0} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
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
