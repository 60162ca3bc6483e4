# Clock tree helpers

# Return the clock pins of the macros as {iterm net} pairs, found by the Liberty clock flag
proc macro_clock_pins {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
      if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_clock]} {
        lappend pairs $iterm $net
      }
    }
  }
  return $pairs
}

# Take the macro clock pins off their nets, so that the tree builder sees registers only
proc detach_macro_clocks {} {
  set pairs [macro_clock_pins]
  foreach {iterm net} $pairs {
    $iterm disconnect
  }
  puts "detached [expr {[llength $pairs] / 2}] macro clock pins"
  return $pairs
}

# Return the centre of an instance pin in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the nets of a clock below its root that drive register clock pins, without passing a clock gate
proc register_leaf_nets {root_net clock_cells} {
  set leaves {}
  set queue [list $root_net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {$master_name in $clock_cells} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Return the driver pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Give each macro clock pin a buffer of its own, fed from the net that feeds the nearest leaf buffer
# of the register tree and placed beside that leaf buffer, so that the macro is clocked at the level
# of the leaves. A macro clock pin loads 25 fF, which would spoil the slew of a shared leaf net, and
# a buffer placed at the macro would drag a long wire onto the feeding net.
proc hang_macro_clocks {pairs clock_cells buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {iterm root_net} $pairs {
    lassign [iterm_centre $iterm] x y
    set best ""
    set best_distance 0
    foreach leaf [register_leaf_nets $root_net $clock_cells] {
      set driver [net_driver $leaf]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [iterm_centre $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$best eq ""} {
      error "no leaf of [$root_net getName] for $pin_name"
    }

    # Feed the pin from the input net of that leaf buffer
    set feed ""
    foreach input [[$best getInst] getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
    $iterm connect $feed
    lassign [iterm_centre $best] leaf_x leaf_y
    insert_buffer -buffer_cell $buffer -load_pins [list $pin_name] -buffer_name macro_clock_buffer \
      -net_name macro_clock_net -location [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]]
    puts [format "clocked %s from %s, %.1f um from the leaf buffer %s" $pin_name \
      [$feed getName] [expr {$best_distance / double($dbu)}] [[$best getInst] getName]]
  }
}

# Buffer each clock net that drives a few registers straight from a gate or the port, which the tree
# builder leaves without a tree
proc buffer_bare_clock_nets {root_net clock_cells buffer most} {
  set block [ord::get_db_block]
  set queue [list $root_net]
  set seen [dict create]
  set count 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    set onward {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $clock_cells || [string match ICG* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend onward [$output getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    lappend queue {*}$onward
    set driver [net_driver $net]
    set driven_by_tree [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $clock_cells}]
    if {$registers > 0 && $registers <= $most && !$driven_by_tree} {
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name clock_leaf_buffer -net_name clock_leaf_net
      puts "buffered [$net getName] with $registers registers"
      incr count
    }
  }
  puts "buffered $count bare clock nets"
  return $count
}
