# Clock wire by layer after global routing

set level $::env(CHECK_LEVEL)
set report $::env(CHECK_REPORT)
set hold_leaves [expr {[info exists ::env(CLOCK_LEAF_LAYERS)] ? $::env(CLOCK_LEAF_LAYERS) : 1}]

source flow/$level/settings.tcl
source flow/common/setup.tcl
file mkdir [file dirname $report]

# Open the clock tree stage in the route stage's mode
set sdc_mode [expr {[info exists setup_mode] ? $setup_mode : $repair_mode}]
set ::clock_tree_built 1
open_stage cts $repair_corners
if {$hold_leaves} {
  hold_clock_layers
} else {
  puts "clock_global_route: leaf clock nets left to the signal layers"
}

# Route globally as the route stage does
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_report [file rootname $report]_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set overflows 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflows [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "clock_global_route: $overflows gcells overflow"

# Time the global routes
estimate_parasitics -global_routing
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "clock_global_route: setup wns %.1f ps, hold wns %.1f ps" $setup_wns $hold_wns]

# Sort the clock nets into leaf nets, which reach a register or macro clock pin, and trunk nets
set kind [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock])} {
      set leaf 1
    }
  }
  dict set kind [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
}

# Sum the global routes of the clock nets by layer
set lengths_file [file rootname $report]_nets.txt
report_wire_length -net [dict keys $kind] -global_route -verbose -file $lengths_file
set channel [open $lengths_file]
set lines [split [read $channel] "\n"]
close $channel
set layers [lrange [lindex $lines 0] 5 end]
set sums [dict create]
foreach line [lrange $lines 1 end] {
  if {[llength $line] < 6} {
    continue
  }
  set net_kind [dict get $kind [lindex $line 1]]
  foreach layer $layers length [lrange $line 5 end] {
    set sum [expr {[dict exists $sums $net_kind,$layer] ? [dict get $sums $net_kind,$layer] : 0.0}]
    dict set sums $net_kind,$layer [expr {$sum + $length}]
  }
}
set total 0.0
dict for {key length} $sums {
  set total [expr {$total + $length}]
}

set channel [open $report w]
puts $channel "Global route of the clock nets of $level, leaf nets held to $clock_layers: [expr {$hold_leaves ? "yes" : "no"}]"
puts $channel [format "%d clock nets, %d gcells overflow, setup wns %.1f ps, hold wns %.1f ps" [dict size $kind] \
  $overflows $setup_wns $hold_wns]
puts $channel [format "%-6s %10s %7s %11s %10s" layer "all (um)" share "trunk (um)" "leaf (um)"]
foreach layer $layers {
  set name [string map {_wl ""} $layer]
  set trunk [expr {[dict exists $sums trunk,$layer] ? [dict get $sums trunk,$layer] : 0.0}]
  set leaf [expr {[dict exists $sums leaf,$layer] ? [dict get $sums leaf,$layer] : 0.0}]
  if {$trunk + $leaf == 0} {
    continue
  }
  set share [expr {100.0 * ($trunk + $leaf) / $total}]
  puts $channel [format "%-6s %10.1f %6.1f%% %11.1f %10.1f" $name [expr {$trunk + $leaf}] $share $trunk $leaf]
  puts [format "clock_global_route: %s %.1f um %.1f%% (trunk %.1f, leaf %.1f)" $name [expr {$trunk + $leaf}] $share $trunk $leaf]
}
puts $channel [format "%-6s %10.1f" total $total]
close $channel
puts "clock_global_route: wrote $report"
