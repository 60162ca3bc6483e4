# Clock insertion delay and skew

source scripts/checks_common.tcl

set check clock_report
set mode [env_value CHECK_MODE]
set corner [env_value CHECK_CORNER]
set clocks [env_value CHECK_CLOCKS propagated]
set expected_slices [env_value CHECK_SLICES 8]
set report [env_value CHECK_REPORT]
set results_file [env_value CHECK_RESULTS]
set scenario "$mode $corner"
set results [list "input mode $mode" "input corner $corner" "input clocks $clocks"]
file mkdir [file dirname $report]

# Read the libraries, both netlists and the parasitics of every level
if {[catch {
  lassign [load_design pku_top $corner $mode $clocks] slices inputs
  lappend results {*}$inputs
  if {[llength $slices] != $expected_slices} {
    error "found [llength $slices] pku_slice instances, expected $expected_slices"
  }
  if {$clocks ne "propagated"} {
    error "clocks are $clocks; insertion delay needs the built trees"
  }
} message]} {
  puts "$check: $scenario could not read its inputs: $message"
  lappend results "verdict fail could not read its inputs: $message"
  write_results $results_file $results
  exit 1
}
puts "$check: $scenario read [llength $slices] slices"

# Return 1 when a cell passes a clock on, as a clock gate or a tree buffer does
proc passes_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

# Return the early and late arrival in ps of a clock's rising edge at a pin, or empty
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return ""
    }
  }
  return [list $early $late]
}

# Sort the clock pins of each clock into the sink groups: the top's registers, the slices' own
# clock pins, the registers inside the slices and the memories inside the slices
set sinks [dict create]
foreach clock_name {ck_core ck_cfg} {
  foreach group {top_registers slice_pins slice_registers slice_memories} {
    dict set sinks $clock_name/$group {}
  }
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_name] -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[passes_clock $cell]} {
      continue
    }
    set group [expr {[string match g_slice* [get_full_name $pin]] ? "slice_registers" : "top_registers"}]
    dict lappend sinks $clock_name/$group $pin
  }
}
set on_clock [dict create]
dict for {key pins} $sinks {
  foreach pin $pins {
    dict set on_clock [get_full_name $pin] 1
  }
}
set clockless {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![dict exists $on_clock [get_full_name $pin]] && ![passes_clock [get_cells -of_objects $pin]]} {
    lappend clockless [get_full_name $pin]
  }
}
foreach slice $slices {
  set prefix [get_full_name $slice]
  dict lappend sinks ck_core/slice_pins [get_pins $prefix/ck_core]
  foreach cell [get_cells -quiet $prefix/*] {
    if {[string match fake* [get_property $cell ref_name]]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] ck_core] >= 0} {
          dict lappend sinks ck_core/slice_memories $pin
        }
      }
    }
  }
}

# Measure each group: earliest early and latest late arrival, and the spread of the sinks'
# mean arrival, which is the skew without the derates
set figures {}
set problems {}
set unclocked {}
set measured [dict create]
set wanted {ck_core top_registers ck_core slice_pins ck_core slice_registers ck_core slice_memories ck_cfg top_registers}
foreach {clock_name group} $wanted {
  set pins [dict get $sinks $clock_name/$group]
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      lappend unclocked "[get_full_name $pin] ($clock_name)"
      continue
    }
    lassign $arrival early late
    lappend arrivals [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
  }
  dict set measured $clock_name $group $arrivals
  set name ${clock_name}_$group
  if {![llength $arrivals]} {
    lappend problems "no clocked sinks in $name"
    lappend figures ${name}_sinks 0
    continue
  }
  set by_mean [lsort -real -index 3 $arrivals]
  set earliest [lindex [lsort -real -index 1 $arrivals] 0 1]
  set latest [lindex [lsort -real -index 2 $arrivals] end 2]
  set skew [expr {[lindex $by_mean end 3] - [lindex $by_mean 0 3]}]
  set mean [expr {[tcl::mathop::+ {*}[lmap row $arrivals {lindex $row 3}]] / [llength $arrivals]}]
  lappend figures ${name}_sinks [llength $arrivals] ${name}_min [format %.1f $earliest] \
    ${name}_max [format %.1f $latest] ${name}_mean [format %.1f $mean] ${name}_skew [format %.1f $skew]
}

# Measure the skew between every ck_core register of both levels
set registers [concat [dict get $measured ck_core top_registers] [dict get $measured ck_core slice_registers]]
if {[llength $registers]} {
  set means [lsort -real [lmap row $registers {lindex $row 3}]]
  lappend figures ck_core_all_registers_skew [format %.1f [expr {[lindex $means end] - [lindex $means 0]}]]
}
if {[llength [dict get $measured ck_core slice_pins]] != $expected_slices} {
  lappend problems "[llength [dict get $measured ck_core slice_pins]] slice clock pins clocked, expected $expected_slices"
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] sinks without a clock arrival ([join [lrange $unclocked 0 2] {, }])"
}
if {[llength $clockless]} {
  lappend problems "[llength $clockless] registers on neither clock ([join [lrange $clockless 0 2] {, }])"
}

# Measure the tree inside each slice from its own clock pin
set slice_lines {}
set inner_max ""
set inner_skew ""
foreach slice $slices {
  set prefix [get_full_name $slice]
  set pin_arrival [lsearch -inline -index 0 -exact [dict get $measured ck_core slice_pins] $prefix/ck_core]
  set inner {}
  foreach row [dict get $measured ck_core slice_registers] {
    if {[string first $prefix/ [lindex $row 0]] == 0} {
      lappend inner $row
    }
  }
  if {$pin_arrival eq "" || ![llength $inner]} {
    lappend problems "no clocked registers behind $prefix/ck_core"
    continue
  }
  set means [lsort -real [lmap row $inner {lindex $row 3}]]
  set pin_mean [lindex $pin_arrival 3]
  set delay_min [expr {[lindex $means 0] - $pin_mean}]
  set delay_max [expr {[lindex $means end] - $pin_mean}]
  if {$inner_max eq "" || $delay_max > $inner_max} {
    set inner_max $delay_max
  }
  if {$inner_skew eq "" || $delay_max - $delay_min > $inner_skew} {
    set inner_skew [expr {$delay_max - $delay_min}]
  }
  lappend slice_lines [format "%-22s %9.1f %9.1f %9.1f %9.1f %9.1f %7d" $prefix [lindex $pin_arrival 1] \
    [lindex $pin_arrival 2] $delay_min $delay_max [expr {$delay_max - $delay_min}] [llength $inner]]
}
if {$inner_max ne ""} {
  lappend figures ck_core_inside_slice_max [format %.1f $inner_max] ck_core_inside_slice_skew [format %.1f $inner_skew]
}

# Write the figures, the insertion inside each slice and the extreme sinks of every group
set channel [open $report w]
puts $channel "Clock insertion delay and skew of pku_top, mode $mode, corner $corner, clocks $clocks"
foreach line $results {
  puts $channel [lrange $line 1 end]
}
puts $channel "arrival of the clock's rising edge in ps from its edge at the port, early and late (with the derates);"
puts $channel "skew is the spread of the sinks' mean arrival (early and late halved)"
puts $channel ""
foreach {name value} $figures {
  puts $channel [format "%-36s %10s" $name $value]
}
puts $channel "\n=== ck_core inside each slice (mean arrival from the slice's clock pin)"
puts $channel [format "%-22s %9s %9s %9s %9s %9s %7s" slice "pin early" "pin late" "inner min" "inner max" "inner skew" sinks]
puts $channel [join $slice_lines "\n"]
foreach {clock_name group} $wanted {
  set arrivals [lsort -real -index 3 [dict get $measured $clock_name $group]]
  puts $channel "\n=== $clock_name $group: five earliest and five latest by mean arrival (early, late, mean)"
  set shown [expr {[llength $arrivals] > 10 ? [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] : $arrivals}]
  foreach row $shown {
    puts $channel [format "%-72s %9.1f %9.1f %9.1f" {*}$row]
  }
}
if {[llength $unclocked]} {
  puts $channel "\n=== sinks without a clock arrival"
  puts $channel [join $unclocked "\n"]
}
close $channel

# Give the verdict of this mode and corner
foreach {name value} $figures {
  lappend results "figure $name $value"
}
if {[llength $problems]} {
  lappend results "verdict fail [join $problems {; }]"
} else {
  lappend results "verdict pass every group has clocked sinks"
}
write_results $results_file $results
foreach line $results {
  if {[regexp {^(figure|verdict) } $line]} {
    puts "$check: $scenario $line"
  }
}
exit [expr {[llength $problems] > 0}]
