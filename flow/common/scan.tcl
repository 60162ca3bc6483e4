# Scan insertion by database edits

# Return the net on a port, making one if the port is open
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace an instance by another master of the same name, keeping place and connections
proc replace_master {inst master pin_map} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach {old_pin new_pin} $pin_map {
    set net [[$inst findITerm $old_pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $new_pin $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# Swap each DFFHQNx* for the SDFHx* of the same drive and Vt, with SE on the scan enable
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
      }
      set scan_flop [replace_master $inst $twin {CLK CLK D D QN QN}]
      [$scan_flop findITerm SE] connect $enable_net
      incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      dict incr kept $master_name
    }
  }
  puts "swapped $swapped flops for scan flops"
  dict for {master_name count} $kept {
    puts "kept $count $master_name without scan"
  }
  return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

# Return the scan flops clocked from one port
proc scan_flops_of {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[clock_root [$inst findITerm CLK]] eq $clock_port} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# Return the centre of an instance in database units
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the flops in a U, down the west half in bands and up the east half, so both ends lie at the north
proc order_u_shape {flops band} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [centre_of $inst] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [centre_of $inst] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      lappend west [list $inst $x $row]
    } else {
      lappend east [list $inst $x $row]
    }
  }
  set ordered {}
  foreach half [list $west $east] direction {down up} {
    set rows [dict create]
    foreach item $half {
      dict lappend rows [lindex $item 2] $item
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach key $row_keys {
      set items [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend ordered [lindex $item 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

# Connect one chain from scan_in through the flops to scan_out, with a cell at the tail that undoes the inversions
proc connect_chain {index flops inverter buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $qn connect $previous
    }
  }

  # Drop whatever held the output before, normally a tie cell
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_bterm getNet]
  set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
  $out_bterm connect $out_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  # End an odd chain on an inverter, since SDFH has only QN
  set tail_master [expr {[llength $flops] % 2 ? $inverter : $buffer}]
  set tail [odb::dbInst_create $block [$db findMaster $tail_master] "scan_tail_$index"]
  [$tail findITerm A] connect $previous
  [$tail findITerm Y] connect $out_net
  lassign [centre_of [lindex $flops end]] x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED
}

# Stitch the chains of each clock by location, never ending on a synchronizer's first stage
proc stitch_chains {chains sync_pattern inverter buffer} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach domain $chains {
    set clock_port [lindex $domain 0]
    set indices [lrange $domain 1 end]
    set flops [scan_flops_of $clock_port]
    set count [llength $flops]
    if {$count < [llength $indices]} {
      error "only $count scan flops on $clock_port for [llength $indices] chains"
    }

    # Cut the domain into stripes of equal count from west to east
    set by_x {}
    foreach inst $flops {
      lappend by_x [list $inst [lindex [centre_of $inst] 0]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set stripes [llength $indices]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      set first [expr {$stripe * $count / $stripes}]
      set last [expr {($stripe + 1) * $count / $stripes - 1}]
      set members {}
      foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 0]
      }
      set ordered [order_u_shape $members $band]

      # Move a synchronizer's first stage away from the tail
      if {[string match $sync_pattern [[lindex $ordered end] getName]]} {
        for {set k [expr {[llength $ordered] - 2}]} {$k >= 0} {incr k -1} {
          if {![string match $sync_pattern [[lindex $ordered $k] getName]]} {
            set other [lindex $ordered $k]
            set ordered [lreplace $ordered $k $k]
            lappend ordered $other
            break
          }
        }
      }

      set index [lindex $indices $stripe]
      connect_chain $index $ordered $inverter $buffer
      puts "chain $index on $clock_port: [llength $ordered] flops"
    }
  }
}

# Buffer the scan enable as a tree. Each level cuts its loads into grid squares of about one
# buffer's fanout and puts a buffer at the centre of each square's loads.
proc build_enable_tree {port buffer fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root_net [port_net $port]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {

    # Size the squares from the spread of the loads
    set points {}
    foreach load $loads {
      lappend points [list $load {*}[centre_of [$load getInst]]]
    }
    set xs [lsort -integer -index 1 $points]
    set ys [lsort -integer -index 2 $points]
    set x0 [lindex $xs 0 1]
    set y0 [lindex $ys 0 2]
    set width [expr {max(1, [lindex $xs end 1] - $x0)}]
    set height [expr {max(1, [lindex $ys end 2] - $y0)}]
    set side [expr {max(1, int(sqrt(double($width) * $height * $fanout / [llength $loads])))}]

    # Group the loads by square, then cut each square into groups of the fanout
    set squares [dict create]
    foreach point $points {
      lassign $point load x y
      dict lappend squares [list [expr {($x - $x0) / $side}] [expr {($y - $y0) / $side}]] $point
    }
    set drivers {}
    dict for {key members} $squares {
      set members [lsort -integer -index 1 $members]
      for {set start 0} {$start < [llength $members]} {incr start $fanout} {
        set group [lrange $members $start [expr {$start + $fanout - 1}]]
        set name "${port}_tree_${level}_[llength $drivers]"
        set net [odb::dbNet_create $block ${name}_net]
        set inst [odb::dbInst_create $block $master $name]
        set sum_x 0
        set sum_y 0
        foreach point $group {
          lassign $point load x y
          $load disconnect
          $load connect $net
          incr sum_x $x
          incr sum_y $y
        }
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $root_net
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend drivers [$inst findITerm A]
      }
    }
    puts "scan enable level $level: [llength $drivers] buffers for [llength $points] loads, squares of [format %.1f [expr {$side / double([$block getDbUnitsPerMicron])}]] um"
    set loads $drivers
    incr level
  }
}
