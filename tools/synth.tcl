# Synthesis of one level

if {[llength $argv] < 4} {
  puts stderr "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR TECH_DIR SOURCES.."
  exit 2
}
set sources [lassign $argv level out_dir tech_dir]
file mkdir $out_dir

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

set_thread_count 8

# Read the slow corner in every flavour, macros last
puts "synth: reading libraries for $level"
read_liberty [read_list $tech_dir/libs_ss.txt]
read_lef [read_list $tech_dir/lefs.txt]
flow_source $tech_dir/layer_rc.tcl
set_dont_use [read_list $tech_dir/dont_use.txt]

# Keep every module for the area report by unit, when asked
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE)} {
  set_keep_hierarchy -all
}

# Read the RTL, with the slice as a black box at the top
if {$level eq "pku_top"} {
  read_rtl -top $level -blackbox pku_slice $sources
  set_reset_inputs {rst_core_n rst_cfg_n}
} else {
  read_rtl -top $level $sources
  set_reset_inputs rst_core_n
}

# Keep every register under its own name and polarity, so that the
# netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the flow's constraints
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Count port budgets from the registers' clock edge, as the constraints do
# after the clock tree. Without a latency gatesyn would charge the depth of
# the tree against every port path.
set_clock_latency 0 [all_clocks]

puts "synth: synthesizing $level"
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
puts "synth: wrote $out_dir/synth.v"

# Report the results and the worst paths
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt

# Count cells, flops, area and the SLVT share of instances, and black
# boxes apart, since they have no area
set cell_count 0
set macro_count 0
set block_count 0
set slvt_count 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    incr block_count
    continue
  }
  incr cell_count
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + $cell_area}]
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_count
  }
}
set flop_count 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[string match {DFF*} [get_property $cell ref_name]]} {
    incr flop_count
  }
}
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
set counts [open $out_dir/synth_counts.txt w]
puts $counts "level $level"
puts $counts "cells $cell_count"
puts $counts "flops $flop_count"
puts $counts "macros $macro_count"
puts $counts "blocks $block_count"
puts $counts [format "area_um2 %.1f" $area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts "slvt_cells $slvt_count"
puts $counts [format "slvt_percent %.1f" $slvt_share]
close $counts
puts [format "synth: %s has %d cells, %d flops, %d macros, %d blocks, %.1f um2 (macros %.1f um2), SLVT %.1f%% of instances" \
  $level $cell_count $flop_count $macro_count $block_count $area $macro_area $slvt_share]
if {$slvt_share > 35.0} {
  flow_warning "$level: SLVT share [format %.1f $slvt_share]% is over the 35% limit"
}
