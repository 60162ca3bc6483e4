# Spare cells

# Return the register name of a flop, without its bit index and the synthesis suffix
proc register_name {inst_name} {
  set name [string map {\\ ""} $inst_name]
  regsub {\$.*$} $name "" name
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

# Return the centre, in database units, of the registers of at most a byte whose names match
# one of the patterns
proc control_centre {patterns} {
  set widths [dict create]
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set register [register_name $name]
        dict incr widths $register
        dict lappend members $register $inst
        break
      }
    }
  }
  set x 0.0
  set y 0.0
  set count 0
  dict for {register width} $widths {
    if {$width > 8} {
      continue
    }
    foreach inst [dict get $members $register] {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no control register matches $patterns"
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}

# Return the boxes that standard cells may not take: macros, blocks and placement blockages,
# each grown by the halo
proc occupied_boxes {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Return points of a square grid that lie on a row and clear of every occupied box
proc free_points {step halo} {
  set block [ord::get_db_block]
  set boxes [occupied_boxes $halo]
  set core [$block getCoreArea]
  set points {}
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set on_row 0
      foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set on_row 1
          break
        }
      }
      if {$on_row} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Pick points that spread evenly over the free area: each next point is the one farthest from
# the points taken so far, the anchors included
proc spread_points {candidates taken count} {
  set distance {}
  foreach point $candidates {
    lassign $point x y
    set nearest Inf
    foreach other $taken {
      lassign $other ox oy
      set nearest [expr {min($nearest, hypot($x - $ox, $y - $oy))}]
    }
    lappend distance $nearest
  }
  set picked {}
  for {set k 0} {$k < $count} {incr k} {
    set best -1
    set best_distance -1
    set index 0
    foreach nearest $distance {
      if {$nearest > $best_distance} {
        set best_distance $nearest
        set best $index
      }
      incr index
    }
    if {$best < 0} {
      error "no free point left for spare group [llength $picked]"
    }
    set point [lindex $candidates $best]
    lappend picked $point
    lassign $point px py
    set index 0
    foreach point $candidates {
      lassign $point x y
      lset distance $index [expr {min([lindex $distance $index], hypot($x - $px, $y - $py))}]
      incr index
    }
  }
  return $picked
}

# Create one group of spare cells at a point. Every input is tied low by the group's own tie
# cell, except the flops' clock, on the root clock net so that the tree balances them, and their
# scan enable and scan input, which the chains take.
proc create_spare_group {index point group tie_master clock_net enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set prefix [format spare_g%02d $index]
  lassign $point x y
  set x [expr {$x - $x % $site_width}]
  set y [expr {$y - $y % $row_height}]

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach mterm [[$tie getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      [$tie findITerm [$mterm getName]] connect $low
    }
  }
  set cells [list $tie]
  foreach {role master_name count} $group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name is missing"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_$role$k]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {[$master isSequential] && $pin eq "CLK"} {
          [$inst findITerm $pin] connect $clock_net
        } elseif {[$master isSequential] && $pin eq "SE"} {
          [$inst findITerm $pin] connect $enable_net
        } elseif {[$master isSequential] && $pin eq "SI"} {
          continue
        } else {
          [$inst findITerm $pin] connect $low
        }
      }
      lappend cells $inst
    }
  }

  # Stack the group in rows of about four microns, from the point up
  set row_width [expr {4 * [$block getDbUnitsPerMicron]}]
  set cursor 0
  set row 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$cursor > 0 && $cursor + $width > $row_width} {
      set cursor 0
      incr row
    }
    $inst setLocation [expr {$x + $cursor}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr cursor $width
  }
  return $cells
}

# Place the spare groups: the anchored ones at the centre of the control registers that they
# serve, the rest spread over the free standard-cell area
proc place_spare_groups {group tie_master anchors spread clock_port enable_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set points {}
  foreach anchor $anchors {
    lassign $anchor name patterns count
    lassign [control_centre $patterns] x y registers
    puts [format "spares: %s anchors %d groups at (%.1f, %.1f) um, %d control flops" \
      $name $count [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $registers]

    # Set the groups of an anchor on a ring round the centre
    set radius [expr {$count > 1 ? 10 * $dbu : 0}]
    for {set k 0} {$k < $count} {incr k} {
      set angle [expr {2 * acos(-1) * $k / $count}]
      lappend points [list [expr {round($x + $radius * cos($angle))}] [expr {round($y + $radius * sin($angle))}]]
    }
  }
  set candidates [free_points [expr {2 * $dbu}] [expr {2 * $dbu}]]
  foreach point [spread_points $candidates $points $spread] {
    lassign $point x y
    puts [format "spares: spread group at (%.1f, %.1f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend points $point
  }

  set index 0
  set total 0
  foreach point $points {
    set cells [create_spare_group $index $point $group $tie_master $clock_net $enable_net]
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    [$block findNet [format spare_g%02d_low $index]] setDoNotTouch 1
    incr total [llength $cells]
    incr index
  }
  puts "spares: $index groups, $total cells"
}

# Count the spare cells by master and stop if the plan and the layout differ. A stage that removed,
# resized or buffered a spare cell fails here.
proc check_spares {group tie_master groups stage} {
  set block [ord::get_db_block]
  set expected [dict create]
  dict set expected $tie_master $groups
  foreach {role master count} $group {
    dict incr expected $master [expr {$count * $groups}]
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_g[0-9]+)_} $name -> prefix]} {
      continue
    }
    set master [$inst getMaster]
    dict incr found [$master getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential] && $pin eq "CLK" && [$iterm getNet] eq "NULL"} {
        error "spares: $stage finds $name without a clock"
      }
      if {![$iterm isInputSignal] || ([$master isSequential] && $pin in {CLK SE SI})} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${prefix}_low"} {
        error "spares: $stage finds $name/$pin off its tie net"
      }
    }
  }
  foreach master [lsort [dict keys [dict merge $expected $found]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$want != $have} {
      error "spares: $stage has $have $master, the plan $want"
    }
  }
  puts "spares: $stage keeps [::tcl::mathop::+ {*}[dict values $found]] spare cells as planned"
}
