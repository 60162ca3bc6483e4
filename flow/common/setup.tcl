# Stage setup

set_thread_count 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_dir $::env(TECH_DIR)
set level_dir $::env(LEVEL_DIR)
set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
file mkdir $level_dir/reports
source flow/common/margins.tcl

# Read the place-and-route tool's hooks, which may add options of its own to a step
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Return the tool's own options for a step, or none
proc tool_options {step} {
  if {[info procs ::pnr_${step}_options] eq ""} {
    return {}
  }
  return [::pnr_${step}_options]
}

# Run the tool's own command for a step, and return 0 where the hooks give none
proc tool_step {step args} {
  if {[info procs ::pnr_$step] eq ""} {
    return 0
  }
  ::pnr_$step {*}$args
  return 1
}

# Read a list file, one entry a line, without blanks and comments
proc read_list {path} {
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

# Read the technology, cell and macro LEFs, then those of hardened blocks
proc read_physical_libraries {} {
  foreach lef [concat [read_list $::tech_dir/lefs.txt] $::block_lefs] {
    read_lef $lef
  }
}

# Read the Liberty of one corner, blocks last
proc read_timing_libraries {corner} {
  foreach lib [read_list $::tech_dir/libs_$corner.txt] {
    read_liberty $lib
  }
  foreach lib $::block_libs {
    read_liberty [string map [list CORNER [string toupper $corner]] $lib]
  }
}

# Read the Liberty of several corners into one session, each under its own name
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [read_list $::tech_dir/libs_$corner.txt] {
      read_liberty -corner $corner $lib
    }
    foreach lib $::block_libs {
      read_liberty -corner $corner [string map [list CORNER [string toupper $corner]] $lib]
    }
  }
}

# Read the constraints with their derates, the wire values and the cell limits
proc read_constraints {sdc} {
  if {[info exists ::sdc_mode]} {
    set ::env(SIGNOFF_MODE) $::sdc_mode
  }
  read_sdc $sdc
  source $::tech_dir/layer_rc.tcl
  set_dont_use [read_list $::tech_dir/dont_use.txt]
}

# Continue from the database of an earlier stage, at the session's corner or at several
proc open_stage {stage {corners ""}} {
  if {[llength $corners] > 1} {
    read_corner_libraries $corners
  } else {
    read_timing_libraries $::corner
  }
  read_db $::level_dir/$stage.odb
  read_constraints $::env(SDC)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Hold every clock net to the clock layers. The router's clock range covers only the nets that reach
# no register or macro clock pin, so the leaf nets, which carry most of the clock wire, would take the
# signal layers.
proc hold_clock_layers {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  if {[tool_step clock_layers $nets $::clock_layers]} {
    puts "clock layers: [llength $nets] clock nets held to $::clock_layers"
  } else {
    puts "clock layers: the router keeps only the clock trunks to $::clock_layers"
  }
}

# Extract the routed wires and hand them to the timer
proc extract_routed {stage} {
  set spef $::level_dir/$stage.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Save the database and a DEF for the open tools
proc save_stage {stage} {
  write_db $::level_dir/$stage.odb
  write_def $::level_dir/$stage.def
  write_verilog $::level_dir/$stage.v
  puts "saved $::level_dir/$stage.odb, $stage.def and $stage.v"
}

# Print the worst setup paths and the totals
proc report_stage_timing {stage} {
  set report $::level_dir/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  puts [format "%s: setup wns %.1f ps tns %.1f ps (%s)" $stage $wns $tns $report]
}

# Print the worst hold slack and count the ends that miss it
proc report_stage_hold {stage} {
  set report $::level_dir/reports/$stage.hold.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_tns -min -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  set wns [expr {1e12 * [sta::worst_slack_cmd min]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
  puts [format "%s: hold wns %.1f ps tns %.1f ps (%s)" $stage $wns $tns $report]
}

# Print the utilization of cells, taps and macros over the core, fillers left out
proc report_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set share [expr {100.0 * $used / $core_area}]
  puts [format "%s: utilization %.1f%% (%.0f of %.0f um2)" $stage $share $used $core_area]
  return $share
}

# Print the share of SLVT instances
proc report_vt_share {stage} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr total
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
  puts [format "%s: SLVT %.1f%% of %d cells" $stage [expr {$total ? 100.0 * $slvt / $total : 0}] $total]
}
