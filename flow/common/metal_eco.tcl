# Metal-only changes

# Return each instance with its master, place and orientation
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Return the instances whose master, place or orientation differ from the record, and those that
# were added or removed
proc changed_places {places} {
  set faults {}
  set now [instance_places]
  dict for {name place} $places {
    if {![dict exists $now $name]} {
      lappend faults "removed $name ([lindex $place 0])"
    } elseif {[dict get $now $name] ne $place} {
      lappend faults "changed $name from {$place} to {[dict get $now $name]}"
    }
  }
  dict for {name place} $now {
    if {![dict exists $places $name]} {
      lappend faults "added $name ([lindex $place 0])"
    }
  }
  return $faults
}

# Return the ports, routing obstructions and placement blockages, each sorted
proc layout_extras {} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [dict create ports [lsort $ports] obstructions [lsort $obstructions] blockages [lsort $blockages]]
}

# Return a line for each kind of port, obstruction or blockage that differs from the record
proc changed_extras {extras} {
  set faults {}
  set now [layout_extras]
  dict for {kind items} $extras {
    set current [dict get $now $kind]
    set added 0
    foreach item $current {
      if {$item ni $items} {
        incr added
      }
    }
    set removed 0
    foreach item $items {
      if {$item ni $current} {
        incr removed
      }
    }
    if {$added > 0 || $removed > 0} {
      lappend faults "$kind: $added added and $removed removed"
    }
  }
  return $faults
}

# Return the pins of every signal net, the ports included
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
      lappend names "port [$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Return the nets that are new or whose pins differ from the record
proc changed_nets {pins} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set now [lsort [concat \
      [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {string cat "port " [$bterm getName]}]]]
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      lappend changed $net
    }
  }
  return $changed
}

# Return the shapes of a net's wire, sorted, each as a layer and box or a via and its origin
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Return the shapes of a net's special wires, sorted
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$sbox getViaXY]]
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] \
          [$sbox yMax] [$sbox getWireShapeType]]
      }
    }
  }
  return [lsort $shapes]
}

# Return the wiring of every net, the supplies' special wires included
proc layout_wiring {} {
  set wiring [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set wiring [$net getName] [list [wire_shapes $net] [special_shapes $net]]
  }
  return $wiring
}

# Return the nets, other than the named ones, whose wiring differs from the record
proc changed_wiring {wiring names} {
  set faults {}
  set now [layout_wiring]
  dict for {name shapes} $wiring {
    if {$name in $names} {
      continue
    }
    if {![dict exists $now $name]} {
      lappend faults "net $name is gone"
    } elseif {[dict get $now $name] ne $shapes} {
      lassign $shapes regular special
      lassign [dict get $now $name] regular_now special_now
      lappend faults "net $name has [llength $regular_now] wire and [llength $special_now] special shapes,\
        [llength $regular] and [llength $special] in the base"
    }
  }
  dict for {name shapes} $now {
    if {![dict exists $wiring $name] && $name ni $names} {
      lappend faults "net $name is new and not rerouted"
    }
  }
  return $faults
}

# Hold every signal net but the given ones: copy its wire into special wires, which the routers
# take as fixed, and set its wire aside. The router moves the wires of ordinary nets, even fixed and
# dont_touch ones, to make way for new routes.
proc hold_nets {rerouted} {
  set held [dict create]
  set shapes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || $net in $rerouted} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set iterator [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
      }
      $wire detach
    }
    $net setSpecial
    dict set held $net $wire
  }
  puts "metal_eco: [dict size $held] nets held with $shapes shapes"
  return $held
}

# Give the held nets their own wires back and make them ordinary nets again
proc release_nets {held} {
  dict for {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

# Return the setup and hold slack in ps at the driver of each signal net, or a dash where it has none
# or the net is not timed
proc driver_slacks {} {
  set slacks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slack {- -}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slack {}
        foreach kind {slack_max slack_min} {
          set value [get_property $pin $kind]
          lappend slack [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.1f $value] : "-"}]
        }
      }
    }
    dict set slacks [$net getName] $slack
  }
  return $slacks
}

# Write a list, one entry a line
proc write_list {path entries} {
  set channel [open $path w]
  foreach entry $entries {
    puts $channel $entry
  }
  close $channel
}

# Print up to twenty faults and stop with the given message
proc fail_on {faults message} {
  if {[llength $faults] == 0} {
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "metal_eco: $fault"
  }
  if {[llength $faults] > 20} {
    puts "metal_eco: and [expr {[llength $faults] - 20}] more"
  }
  error "metal_eco FAIL: [llength $faults] $message"
}
