# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level/settings.tcl"}]
set rules [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "utilization keepout pins orientation chains layers"}]
set extra_lefs [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]

# Targets. Taps, scan flops, the scan enable tree and repair buffers add up to six
# points of utilization by the end of placement, and rounding the outline to the
# grid can take off one.
set utilization_target 54.0
set utilization_low 53.0
set utilization_high 60.0
set keepout_target {0 0 30 30}
set keepout_layers_target {M1 M2 M3 M4}
set pin_sides_target(pku_slice) {* top}
set pin_sides_target(pku_top) {me_* right noc_* left ptr_* left * top}
set chains_target(pku_slice) {{ck_core 0 1 2 3}}
set chains_target(pku_top) {{ck_core 32 33 34 35} {ck_cfg 36}}
set slice_chain_ports 32

set passed 0
set failed 0

# Print one result and count it
proc result {rule ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: $::level $rule pass: $detail"
  } else {
    incr ::failed
    puts "check_floorplan: $::level $rule FAIL: $detail"
  }
}

# Read a quoted or bare value of a key in a TOML file
proc toml_value {path key} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line "^\\s*$key\\s*=\\s*\"?(\[^\"\\s\]+)\"?" $text -> value]} {
    error "$key is missing in $path"
  }
  return $value
}

# True if a box overlaps a rectangle given in microns by more than its edge
proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$box xMax] > $x0 * $dbu && [$box xMin] < $x1 * $dbu
    && [$box yMax] > $y0 * $dbu && [$box yMin] < $y1 * $dbu}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Return the shapes of a net's wires as {layer box}, a via once for each of its layers
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend shapes [list [$layer getName] [$shape getBox]]
          }
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape getBox]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$layer getName] $sbox]
        }
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] $sbox]
      }
    }
  }
  return $shapes
}

# Return the loads of a net that are instance inputs
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# True if an instance is a buffer or inverter, with one input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set name [[$inst getMaster] getName]
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKINV)} $name]}]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back through repeaters and clock gates to its port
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
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      if {![is_repeater $inst]} {
        return ""
      }
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set next $candidate
        }
      }
    }
    set iterm $next
  }
  return ""
}

# Read a list file, one entry a line, without blanks and comments
proc read_list_file {path} {
  set channel [open $path]
  set entries {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend entries $line
    }
  }
  close $channel
  return $entries
}

# Read the libraries and the layout
if {[catch {
  foreach lef [read_list_file $::env(TECH_DIR)/lefs.txt] {
    read_lef $lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_def $def_file
  source $settings_file
  set limit_top_layer [toml_value signoff/$level.limits.toml top_layer]
  set limit_supply_layer [toml_value signoff/$level.limits.toml top_supply_layer]
} message]} {
  puts "check_floorplan: $level could not read its inputs: $message"
  puts "check_floorplan: 0 passed, 1 failed"
  exit 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect every wire, via and pin shape once, with its layer and whether it carries a supply
proc collect_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach shape [wire_shapes $net] {
      lappend shapes [list $supply {*}$shape]
    }
  }
  foreach bterm [$::block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $supply [[$box getTechLayer] getName] $box]
      }
    }
  }
  return $shapes
}

# Utilization of the slice: cells, taps and macros over the core
proc check_utilization {} {
  if {$::level ne "pku_slice"} {
    return
  }
  set setting [expr {100.0 * $::utilization}]
  result utilization [expr {abs($setting - $::utilization_target) < 0.05}] \
    [format "flow setting %.1f%%, target %.1f%%" $setting $::utilization_target]
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set share [expr {100.0 * $used / ([$::core dx] * double([$::core dy]))}]
  result utilization [expr {$share >= $::utilization_low && $share <= $::utilization_high}] \
    [format "placed %.1f%%, allowed %.0f%% to %.0f%%" $share $::utilization_low $::utilization_high]
}

# Keep-out at the top: the settings, then no cell, pin or wire below M5 in it, and blockages over it
proc check_keepout {} {
  if {$::level ne "pku_top"} {
    return
  }
  set same_box 1
  foreach value $::keepout target $::keepout_target {
    if {abs($value - $target) > 0.001} {
      set same_box 0
    }
  }
  set missing_layers {}
  foreach layer $::keepout_layers_target {
    if {$layer ni $::keepout_layers} {
      lappend missing_layers $layer
    }
  }
  result keepout [expr {$same_box && [llength $missing_layers] == 0}] \
    "flow setting {$::keepout} on {$::keepout_layers}, target {$::keepout_target} on {$::keepout_layers_target}"

  set cells {}
  foreach inst [$::block getInsts] {
    if {[overlaps [$inst getBBox] $::keepout_target]} {
      lappend cells [$inst getName]
    }
  }
  result keepout [expr {[llength $cells] == 0}] "[llength $cells] cells in the keep-out [lrange $cells 0 3]"

  set ceiling [layer_number M5]
  set low_shapes 0
  foreach shape $::shapes {
    lassign $shape supply layer box
    if {[layer_number $layer] < $ceiling && [overlaps $box $::keepout_target]} {
      incr low_shapes
    }
  }
  result keepout [expr {$low_shapes == 0}] "$low_shapes wire, via or pin shapes below M5 in the keep-out"

  set placement_blocked 0
  foreach blockage [$::block getBlockages] {
    if {[covers [$blockage getBBox] $::keepout_target]} {
      set placement_blocked 1
    }
  }
  set routing_blocked {}
  foreach obstruction [$::block getObstructions] {
    if {[covers [$obstruction getBBox] $::keepout_target]} {
      lappend routing_blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set unblocked {}
  foreach layer $::keepout_layers_target {
    if {$layer ni $routing_blocked} {
      lappend unblocked $layer
    }
  }
  result keepout [expr {$placement_blocked && [llength $unblocked] == 0}] \
    "placement blockage [expr {$placement_blocked ? "present" : "missing"}], routing blockages missing on {$unblocked}"
}

# True if a box covers a rectangle given in microns
proc covers {box rect} {
  lassign $rect x0 y0 x1 y1
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {[$box xMin] <= $x0 * $dbu && [$box yMin] <= $y0 * $dbu
    && [$box xMax] >= $x1 * $dbu && [$box yMax] >= $y1 * $dbu}]
}

# Return the die edges that a box touches
proc edges_of {box} {
  set edges {}
  if {[$box yMax] >= [$::die yMax]} { lappend edges top }
  if {[$box yMin] <= [$::die yMin]} { lappend edges bottom }
  if {[$box xMin] <= [$::die xMin]} { lappend edges left }
  if {[$box xMax] >= [$::die xMax]} { lappend edges right }
  return $edges
}

# Pin sides: every signal pin on the edge of its bus
proc check_pins {} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    foreach {pattern side} $::pin_sides_target($::level) {
      if {[string match $pattern $name]} {
        break
      }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set good [expr {[llength $boxes] > 0}]
    foreach box $boxes {
      if {$side ni [edges_of $box]} {
        set good 0
      }
    }
    if {!$good} {
      lappend wrong "$name (wants $side)"
    }
  }
  result pins [expr {$count > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] of $count signal pins off their edge [lrange $wrong 0 3]"
}

# Macro orientation: the pin edge of every macro faces rows, not the core edge or another macro
proc check_orientation {} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {5 * $dbu}]
  set blocks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  set wrong {}
  foreach inst $blocks {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [llength [[$iterm getMTerm] getMPins]] > 0} {
        lappend pins [$iterm getBBox]
      }
    }
    set side ""
    foreach candidate {left right top bottom} {
      set all 1
      foreach pin $pins {
        switch $candidate {
          left   { set gap [expr {[$pin xMin] - [$box xMin]}] }
          right  { set gap [expr {[$box xMax] - [$pin xMax]}] }
          bottom { set gap [expr {[$pin yMin] - [$box yMin]}] }
          top    { set gap [expr {[$box yMax] - [$pin yMax]}] }
        }
        if {$gap > $dbu / 2} {
          set all 0
        }
      }
      if {$all && [llength $pins] > 0} {
        set side $candidate
        break
      }
    }
    if {$side eq ""} {
      lappend wrong "[$inst getName] (no single pin edge)"
      continue
    }

    # Probe the strip just beyond the pin edge
    switch $side {
      left   { set probe [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
      right  { set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
      bottom { set probe [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
      top    { set probe [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
    }
    lassign $probe x0 y0 x1 y1
    set inside [expr {$x0 >= [$::core xMin] && $x1 <= [$::core xMax] && $y0 >= [$::core yMin] && $y1 <= [$::core yMax]}]
    set blocked 0
    foreach other $blocks {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMax] > $x0 && [$other_box xMin] < $x1
          && [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
        set blocked 1
      }
    }
    if {!$inside || $blocked} {
      lappend wrong "[$inst getName] [$inst getOrient] (pins $side face [expr {$inside ? "a macro" : "the core edge"}])"
    }
  }
  result orientation [expr {[llength $blocks] > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] of [llength $blocks] macros with pins away from the logic [lrange $wrong 0 2]"
}

# Follow a net forward through repeaters to the loads that are not repeaters, counting inversions
proc loads_behind {net} {
  set found {}
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
      return [list $net $loads $inversions]
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_inverter $inst]} {
      incr inversions
    }
    set net [[output_of $inst] getNet]
  }
  return [list $net {} $inversions]
}

# From a net without a scan input on it, search through repeaters for the net that carries the chain on
proc chain_step {net index scan_flops} {
  set queue [list [list $net 0]]
  for {set depth 0} {[llength $queue] > 0 && $depth < 256} {incr depth} {
    set queue [lassign $queue item]
    lassign $item current inversions
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set next [[output_of $inst] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set next_inversions [expr {$inversions + [is_inverter $inst]}]
      foreach bterm [$next getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list $next $next_inversions]
        }
      }
      foreach load [net_loads $next] {
        if {[[$load getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$load getInst] getName]]} {
          return [list $next $next_inversions]
        }
      }
      lappend queue [list $next $next_inversions]
    }
  }
  return ""
}

# Scan chains: count per domain, every scan flop on one chain, no synchronizer at a tail, no net inversion
proc check_chains {} {
  set same_setting [expr {$::scan_chains eq $::chains_target($::level)}]
  result chains $same_setting "flow setting {$::scan_chains}, target {$::chains_target($::level)}"

  set scan_flops [dict create]
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  foreach domain $::chains_target($::level) {
    set clock [lindex $domain 0]
    foreach index [lrange $domain 1 end] {
      set in_bterm [$::block findBTerm "scan_in\[$index\]"]
      if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
        result chains 0 "chain $index has no scan_in port or net"
        continue
      }
      set net [$in_bterm getNet]
      set flops {}
      set inversions 0
      set ended 0
      set problems {}
      while {[llength $flops] <= [dict size $scan_flops]} {
        set out_names {}
        foreach bterm [$net getBTerms] {
          lappend out_names [$bterm getName]
        }
        if {"scan_out\[$index\]" in $out_names} {
          set ended 1
          break
        }
        set next ""
        foreach iterm [net_loads $net] {
          if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
          }
        }
        if {$next eq ""} {
          set step [chain_step $net $index $scan_flops]
          if {$step eq ""} {
            break
          }
          lassign $step net extra
          incr inversions $extra
          continue
        }
        lappend flops $next
        incr inversions
        dict incr scan_flops [$next getName]
        if {[clock_root [$next findITerm CLK]] ne $clock} {
          lappend problems "[$next getName] not on $clock"
        }
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
      if {!$ended} {
        lappend problems "does not reach scan_out\[$index\]"
      }
      if {[llength $flops] > 0 && [string match $::sync_first_stage [[lindex $flops end] getName]]} {
        lappend problems "ends on synchronizer stage [[lindex $flops end] getName]"
      }
      if {$inversions % 2} {
        lappend problems "inverts its data"
      }
      result chains [expr {[llength $flops] > 0 && [llength $problems] == 0}] \
        "chain $index on $clock: [llength $flops] flops [lrange $problems 0 2]"
    }
  }
  set off 0
  set twice 0
  dict for {name count} $scan_flops {
    if {$count == 0} {
      incr off
    } elseif {$count > 1} {
      incr twice
    }
  }
  result chains [expr {[dict size $scan_flops] > 0 && $off == 0 && $twice == 0}] \
    "[dict size $scan_flops] scan flops, $off on no chain, $twice on more than one"

  # The slices' chains pass through the top from port to slice pin
  if {$::level eq "pku_top"} {
    set open {}
    for {set index 0} {$index < $::slice_chain_ports} {incr index} {
      set bterm [$::block findBTerm "scan_in\[$index\]"]
      set reached 0
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lassign [loads_behind [$bterm getNet]] end_net loads extra
        foreach iterm $loads {
          if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            set reached 1
          }
        }
      }
      if {!$reached} {
        lappend open "scan_in\[$index\]"
      }
    }
    result chains [expr {[llength $open] == 0}] \
      "[llength $open] of $::slice_chain_ports slice chain inputs reach no slice [lrange $open 0 3]"
  }
}

# Routing layers: the flow's layer settings and every shape within the limits
proc check_layers {} {
  set signal_top [lindex [split $::signal_layers -] 1]
  set clock_top [lindex [split $::clock_layers -] 1]
  set limit [layer_number $::limit_top_layer]
  set supply_limit [layer_number $::limit_supply_layer]
  result layers [expr {[layer_number $signal_top] <= $limit && [layer_number $clock_top] <= $limit
    && [layer_number $::supply_pin_layer] <= $supply_limit}] \
    "flow setting signal $::signal_layers, clock $::clock_layers, supply pins $::supply_pin_layer; limit $::limit_top_layer, supply $::limit_supply_layer"
  set high_signal 0
  set high_supply 0
  set highest_signal ""
  set highest_supply ""
  foreach shape $::shapes {
    lassign $shape supply layer box
    set number [layer_number $layer]
    if {$supply} {
      if {$number > $supply_limit} {
        incr high_supply
        set highest_supply $layer
      }
    } elseif {$number > $limit} {
      incr high_signal
      set highest_signal $layer
    }
  }
  result layers [expr {$high_signal == 0}] "$high_signal signal shapes above $::limit_top_layer $highest_signal"
  result layers [expr {$high_supply == 0}] "$high_supply supply shapes above $::limit_supply_layer $highest_supply"
}

# Run the rules, counting a rule that stops as failed
set shapes [collect_shapes]
foreach rule $rules {
  if {[catch {check_$rule} message]} {
    result $rule 0 "could not run: $message"
  }
}
puts "check_floorplan: $level $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
