# Top functional ECO

source flow/pku_top/settings.tcl
source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

set release_dir $::env(RELEASE_DIR)
set edits_file $::env(ECO_EDITS)
set block_name_prefix eco_

# Start from the released routed database, timed on its extracted wires
set sdc_mode $setup_mode
set ::clock_tree_built 1
read_corner_libraries $repair_corners
read_db $release_dir/final.odb
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
extract_routed eco_function_start
report_stage_timing eco_function_start
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# Read the edit list
set new_registers {}
set changed_registers {}
set cells {}
set connections {}
set channel [open $edits_file]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  switch [lindex $line 0] {
    register {
      lassign $line - name master kind
      if {$kind eq "new"} {
        lappend new_registers $name $master
      } else {
        lappend changed_registers $name
      }
    }
    cell {
      lappend cells [lindex $line 1] [lindex $line 2]
    }
    connect {
      lappend connections [lrange $line 1 end]
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $channel
puts "eco_function: [expr {[llength $new_registers] / 2}] new registers, [llength $changed_registers] changed, [expr {[llength $cells] / 2}] cone cells, [llength $connections] connections"

# Sibling register, whose clock and scan enable the new registers share
set sibling [$block findInst [lindex $changed_registers 0]]
if {$sibling eq "NULL"} {
  error "register [lindex $changed_registers 0] is not in the database"
}
set clock_net [[$sibling findITerm CLK] getNet]
set enable_net [[$sibling findITerm SE] getNet]

# Create the new registers as scan flops and the cone cells
set created {}
foreach {name master} $new_registers {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    error "new register $name is a $master, which has no scan twin here"
  }
  # Escape the brackets as the database does for the released registers, or DEF and parasitics
  # read them as bus bits
  set db_name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $db_name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  lappend created $inst
}
foreach {name master} $cells {
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master for $name"
  }
  lappend created [odb::dbInst_create $block $lib_master $name]
}

# Return the net of an output pin, making one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${::block_name_prefix}net_[incr ::net_count]"]
    $iterm connect $net
  }
  return $net
}
set net_count 0

# Return the net that a port feeds to logic, the output of its port buffer. Hold repair can have put
# delay buffers between the port and its port buffer, so the walk passes buffers on the way.
proc port_logic_net {name} {
  set net [port_net $name]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match port_buffer* [$inst getName]]} {
        return [output_net $inst Y]
      }
      set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    set net [output_net $next Y]
  }
  error "port $name reaches no port buffer"
}

# Connect the cones to their leaves
set tie_count 0
foreach item $connections {
  lassign $item inst_name pin kind
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the database"
  }
  switch $kind {
    net {
      set driver_name [string range [lindex $item 3] 0 [expr {[string last / [lindex $item 3]] - 1}]]
      set driver_pin [string range [lindex $item 3] [expr {[string last / [lindex $item 3]] + 1}] end]
      set net [output_net [$block findInst $driver_name] $driver_pin]
    }
    pin {
      set leaf [$block findInst [lindex $item 3]]
      if {$leaf eq "NULL"} {
        error "leaf [lindex $item 3] is not in the database"
      }
      set net [output_net $leaf [lindex $item 4]]
    }
    port {
      set net [port_logic_net [lindex $item 3]]
    }
    const {
      set tie_master [expr {[lindex $item 3] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${block_name_prefix}tie_[incr tie_count]"]
      lappend created $tie
      set net [output_net $tie [expr {[lindex $item 3] ? "H" : "L"}]]
    }
    default {
      error "unknown leaf $kind"
    }
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
puts "eco_function: created [llength $created] cells, $tie_count of them ties"

# Take away the logic that now drives nothing
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return [expr {$outputs > 0}]
}
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    if {[is_dead $inst]} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set sweep 1
    }
  }
}
set channel [open $level_dir/reports/eco_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
puts "eco_function: removed [llength $removed] cells that drove nothing ($level_dir/reports/eco_removed.txt)"

# Put each new cell at the mean place of the placed cells it meets, repeating until all are placed
proc placed_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced] && ![[$neighbour getMaster] isBlock]} {
        lassign [centre_of $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set waiting $created
for {set pass 0} {$pass < 50 && [llength $waiting] > 0} {incr pass} {
  set next {}
  set placed_now {}
  foreach inst $waiting {
    set centre [placed_centre $inst]
    if {$centre eq ""} {
      lappend next $inst
    } else {
      lappend placed_now $inst $centre
    }
  }
  foreach {inst centre} $placed_now {
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells meet no placed cell"
}

# Join the new registers to the scan chain of the sibling, right behind it. An even count keeps the
# chain's inversions, so its tail cell stays as it is.
set new_flops [lrange $created 0 [expr {[llength $new_registers] / 2 - 1}]]
if {[llength $new_flops] % 2} {
  error "an odd count of new registers would invert the rest of the chain"
}
set sibling_out [[$sibling findITerm QN] getNet]
set next_si ""
foreach iterm [$sibling_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set next_si $iterm
  }
}
if {$next_si eq ""} {
  error "the scan output of [$sibling getName] feeds no scan input directly"
}
$next_si disconnect
set previous $sibling_out
foreach inst $new_flops {
  [$inst findITerm SI] connect $previous
  set previous [output_net $inst QN]
}
$next_si connect $previous

# Find the chain by walking back from the sibling to its scan input port
proc chain_of {inst} {
  for {set depth 0} {$depth < 20000} {incr depth} {
    set net [[$inst findITerm SI] getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set found ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [$iterm getInst]
      }
    }
    if {$found eq ""} {
      error "the chain breaks before [$inst getName]"
    }
    while {[$found findITerm SI] eq "NULL"} {
      set input ""
      foreach iterm [$found getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set found ""
      foreach bterm [[$input getNet] getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
          return $index
        }
      }
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set found [$iterm getInst]
        }
      }
      if {$found eq ""} {
        error "the chain breaks behind a buffer"
      }
    }
    set inst $found
  }
  error "no scan input found behind [$inst getName]"
}
set chain [chain_of $sibling]

# Print the stitcher's counts again, with the joined chain longer
set channel [open $release_dir/place.log]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain ([0-9]+) on (\S+): ([0-9]+) flops} $line -> index clock count]} {
    if {$index == $chain} {
      incr count [llength $new_flops]
    }
    puts "chain $index on $clock: $count flops"
  }
}
close $channel
puts "eco_function: [llength $new_flops] new registers joined chain $chain behind [$sibling getName]"

# Legalize the new cells with every released cell locked
set locked {}
set created_names [dict create]
foreach inst $created {
  dict set created_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $created_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Hang each new register on the clock leaf of its nearest released register, at most two on one
# leaf, so that no leaf buffer takes many more sinks than the tree builder gave it
set leaf_pattern [regsub {^clknet_leaf_[0-9]+_} [$clock_net getName] {clknet_leaf_*_}]
set sinks {}
foreach inst [$block getInsts] {
  if {[dict exists $created_names [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL" || ![string match $leaf_pattern [[$clk getNet] getName]]} {
    continue
  }
  lappend sinks [list {*}[centre_of $inst] [$clk getNet]]
}
set added [dict create]
foreach inst $new_flops {
  lassign [centre_of $inst] x y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink sink_x sink_y net
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 2} {
      continue
    }
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf of [$clock_net getName] left for [$inst getName]"
  }
  set clk [$inst findITerm CLK]
  $clk disconnect
  $clk connect $best
  dict incr added [$best getName]
}
puts "eco_function: [llength $new_flops] new registers on [dict size $added] clock leaves ([join [dict keys $added] { }])"

# Keep every cell and net of the release as it is during repair, so that only the new paths are
# repaired. The released ends keep the slack that they were signed off with.
proc hold_released {snapshot} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists [lindex $snapshot 0] [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[dict exists [lindex $snapshot 1] [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc free_released {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Repair setup in the functional mode and hold in the flow mode, as the release's stages do
proc repair_new_paths {label} {
  set ::sdc_mode $::setup_mode
  unset_case_analysis [get_ports $::held_ports]
  read_constraints $::env(SDC)
  report_stage_timing eco_function_$label
  repair_timing -setup -setup_margin [stage_margin eco setup] -skip_size_down -skip_last_gasp
  unset_case_analysis [get_ports $::held_ports]
  set ::sdc_mode $::hold_mode
  read_constraints $::env(SDC)
  report_stage_hold eco_function_$label
  set hold_cells [read_list $::tech_dir/hold_cells.txt]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [stage_margin eco hold]
  set_dont_use [read_list $::tech_dir/dont_use.txt]
}

# Legalize with the released cells locked, so that only new and repair cells move
proc legalize_new {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists [lindex $snapshot 0] [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Route again the nets whose pins changed or moved since a snapshot
proc route_changes {snapshot label} {
  set touched [touched_nets $snapshot]
  puts "eco_function: $label: [llength $touched] nets touched, [destroy_wires $touched] of them with wires"
  global_route -end_incremental
  detailed_route -output_drc $::level_dir/reports/eco_function_${label}_drc.rpt -verbose 1
}

# Time the extracted layout in both modes and return the setup and hold slack in ps
proc time_routed {label} {
  extract_routed eco_function_$label
  set ::sdc_mode $::setup_mode
  unset_case_analysis [get_ports $::held_ports]
  read_constraints $::env(SDC)
  report_stage_timing eco_function_$label
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  unset_case_analysis [get_ports $::held_ports]
  set ::sdc_mode $::hold_mode
  read_constraints $::env(SDC)
  report_stage_hold eco_function_$label
  return [list $setup [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Repair the new paths on estimated wires, then route them
hold_released $snapshot
repair_new_paths placed
free_released
legalize_new $snapshot
route_changes $snapshot first
lassign [time_routed routed] setup_slack hold_slack

# Repair once more on the extracted wires where the new paths miss, as the release's own ECO stage
# does, and route that too
if {$setup_slack < 0 || $hold_slack < 0} {
  set second [layout_snapshot]
  global_route -start_incremental
  hold_released $snapshot
  repair_new_paths extracted
  free_released
  legalize_new $snapshot
  route_changes $second second
}

# Fill the rows again and save
filler_placement $fill_cells
global_connect
check_placement
report_utilization eco_function
report_vt_share eco_function
save_stage final
lassign [time_routed final] setup_slack hold_slack
extract_routed final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/eco_function_electrical.rpt
puts "eco_function: electrical violators in $level_dir/reports/eco_function_electrical.rpt"
