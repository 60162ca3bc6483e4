#!/usr/bin/env tclsh
# Post-route setup slack against the clock tree stage's prediction

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scripts/correlation_slack_judge.tcl LEVEL MEASURE_DIR LEVEL_DIR RESULTS"
  exit 2
}
lassign $argv level measure_dir level_dir results_file
set limit [expr {[info exists ::env(CORRELATION_SLACK_PS)] ? $::env(CORRELATION_SLACK_PS) : 30}]
set results [list "input level $level"]

# Return the figures and the verdict of a measurement
proc read_results {path} {
  set found [dict create]
  if {![file isfile $path]} {
    return $found
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
      input { lappend ::results $line }
      figure { dict set found [lindex $line 1] [lindex $line 2] }
      verdict { dict set found verdict [lrange $line 1 end] }
    }
  }
  close $channel
  return $found
}

# Return the first number that a flow log gives after a pattern, or a dash
proc log_figure {path pattern} {
  if {![file isfile $path]} {
    return "-"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regexp -line "$pattern (-?\[0-9.\]+) ps" $text -> value]} {
    return $value
  }
  return "-"
}

# Take the clock tree stage's setup margin from the margin table of the technology setup
source flow/common/margins.tcl
set problems {}
set margins_file [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]/margins.txt
lappend results "input margins $margins_file"
if {[catch {read_margins $margins_file} margins]} {
  lappend problems "no clock_tree margin: $margins"
} elseif {![string is double -strict [set setup_margin [dict get $margins clock_tree setup]]]} {
  lappend problems "no clock_tree margin: the table gives '$setup_margin'"
}

# Take the mode that the clock tree stage repairs setup in from the level's settings
set settings flow/$level/settings.tcl
if {![info exists ::env(SLICE_VIEWS)]} {
  set ::env(SLICE_VIEWS) ""
}
if {[catch {source $settings} message]} {
  lappend problems "cannot read $settings: $message"
  set mode func
} elseif {[info exists setup_mode]} {
  set mode $setup_mode
} elseif {[info exists repair_mode]} {
  set mode $repair_mode
} else {
  set mode func
}
lappend results "input judged_mode $mode"

# Judge the routed layout before its timing ECO, since the ECO repairs what the prediction missed.
# The final layout and the other mode are given for the record.
set other [expr {$mode eq "func" ? "flow" : "func"}]
set cts [read_results $measure_dir/${level}_cts_$mode.txt]
set route [read_results $measure_dir/${level}_route_$mode.txt]
foreach {name figures} [list "clock tree" $cts routing $route] {
  if {![dict exists $figures wns]} {
    lappend problems "no $name figure in mode $mode"
  }
}
foreach {stage stage_mode} [list final $mode cts $other route $other final $other] {
  set figures [read_results $measure_dir/${level}_${stage}_$stage_mode.txt]
  if {[dict exists $figures wns]} {
    lappend results "figure ${stage}_wns_$stage_mode [dict get $figures wns]"
  }
}

if {![llength $problems]} {
  set predicted [expr {[dict get $cts wns] - $setup_margin}]
  set difference [expr {[dict get $route wns] - $predicted}]
  lappend results "figure cts_wns_$mode [dict get $cts wns]" "figure setup_margin $setup_margin" \
    [format "figure predicted_wns %.1f" $predicted] "figure route_wns_$mode [dict get $route wns]" \
    [format "figure difference %+.1f" $difference] "figure limit $limit" \
    "figure flow_log_cts_wns [log_figure $level_dir/cts.log {^cts: setup wns}]" \
    "figure flow_log_final_wns [log_figure $level_dir/eco.log {^eco: setup wns}]"
  if {abs($difference) > $limit} {
    lappend problems [format "routed wns %.1f ps is %+.1f ps from the prediction %.1f ps" \
      [dict get $route wns] $difference $predicted]
  }
}
if {[llength $problems]} {
  lappend results "verdict fail [join $problems {; }]"
} else {
  lappend results [format "verdict pass routed wns %.1f ps within %s ps of the prediction %.1f ps" \
    [dict get $route wns] $limit $predicted]
}
set channel [open $results_file w]
puts $channel [join $results "\n"]
close $channel
foreach line $results {
  if {[regexp {^(figure|verdict) } $line]} {
    puts "correlation_slack: $level $line"
  }
}
exit [string match "verdict fail*" [lindex $results end]]
