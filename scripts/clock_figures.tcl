# Clock insertion delay, skew and power

source scripts/checks_common.tcl

set level [env_value CHECK_LEVEL pku_slice]
set mode [env_value CHECK_MODE func]
set corner [env_value CHECK_CORNER ss]
set report [env_value CHECK_REPORT]
file mkdir [file dirname $report]

lassign [load_design $level $corner $mode propagated] slices inputs
puts "clock_figures: $level $mode $corner read"

# Return 1 when a cell passes a clock on, as a clock gate or a tree buffer does
proc passes_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Measure the register clock pins of each clock: earliest early and latest late arrival, mean,
# and the spread of the pins' mean arrival
set lines [list "Clock figures of $level, mode $mode, corner $corner" {*}[lmap line $inputs {lrange $line 1 end}] ""]
lappend lines [format "%-8s %7s %9s %9s %9s %9s" clock sinks "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set means {}
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[passes_clock [get_cells -of_objects $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      continue
    }
    lappend means [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {![llength $means]} {
    lappend lines "$name: no clocked register pins"
    continue
  }
  set means [lsort -real $means]
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set skew [expr {[lindex $means end] - [lindex $means 0]}]
  lappend lines [format "%-8s %7d %9.1f %9.1f %9.1f %9.1f" $name [llength $means] $earliest $latest $mean $skew]
  puts [format "clock_figures: %s %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name [llength $means] $earliest $latest $mean $skew]
}

# Add the timer's own skew and the power by group
set power_file [file rootname $report]_power.rpt
report_power -digits 4 > $power_file
set channel [open $power_file]
set power_text [read $channel]
close $channel
lappend lines "" "report_power at $corner (W)" $power_text
foreach group {Clock Total} {
  if {[regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_text -> internal switching leakage total]} {
    puts [format "clock_figures: power %s %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $group \
      [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
  }
}
set skew_file [file rootname $report]_skew.rpt
report_clock_skew -digits 1 > $skew_file
report_clock_latency -digits 1 >> $skew_file
set channel [open $skew_file]
lappend lines "" [read $channel]
close $channel

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts "clock_figures: wrote $report"
