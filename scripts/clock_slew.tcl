# Slew on the clock trees

source scripts/checks_common.tcl

set check clock_slew
set level [env_value CHECK_LEVEL]
set mode [env_value CHECK_MODE]
set corner [env_value CHECK_CORNER]
set report [env_value CHECK_REPORT]
set results_file [env_value CHECK_RESULTS]
set extra_sdc [env_value CHECK_EXTRA_SDC ""]
set scenario "$level $mode $corner"
set results [list "input level $level" "input mode $mode" "input corner $corner"]
file mkdir [file dirname $report]

# Note every transition limit that the constraints set, before the timer takes it
set ::transition_limits {}
rename set_max_transition ::checks_set_max_transition
proc set_max_transition {args} {
  lappend ::transition_limits $args
  uplevel 1 [list ::checks_set_max_transition {*}$args]
}

if {[catch {
  lassign [load_design $level $corner $mode propagated] slices inputs
  lappend results {*}$inputs
  if {$extra_sdc ne ""} {
    require_files $extra_sdc
    read_sdc $extra_sdc
    lappend results "input extra_sdc $extra_sdc"
  }
} message]} {
  puts "$check: $scenario could not read its inputs: $message"
  lappend results "verdict fail could not read its inputs: $message"
  write_results $results_file $results
  exit 1
}

# Keep the limits that bind clock pins, those on clocks but not on data paths alone, and those on
# the whole design
set clock_limit ""
set limit_texts {}
foreach call $::transition_limits {
  set value ""
  set objects ""
  set data_only [expr {"-data_path" in $call && "-clock_path" ni $call}]
  foreach word $call {
    if {[string is double -strict $word] && $value eq ""} {
      set value $word
    } elseif {![string match -* $word]} {
      set objects $word
    }
  }
  lappend limit_texts "set_max_transition $value on [llength $objects] objects[expr {$data_only ? ", data paths only" : ""}]"
  set on_clocks [expr {[llength $objects] > 0 && [string match *_p_Clock [lindex $objects 0]]}]
  set on_design [expr {[llength $objects] == 1 && ([string match *_p_Cell $objects] || $objects eq [current_design])}]
  if {$value ne "" && !$data_only && ($on_clocks || $on_design)} {
    if {$clock_limit eq "" || $value < $clock_limit} {
      set clock_limit $value
    }
  }
}

# Follow every clock from its source through buffers, inverters and gates to the clock pins
set macros [lmap lib [read_list_file [env_value TECH_DIR]/macro_libs.txt] {file rootname [file tail $lib]}]
proc tree_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_property $cell ref_name]
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return buffer
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {$name in $::macros} {
    return macro
  }
  return register
}

set tree_pins [dict create]
foreach clock [get_clocks *] {
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue {*}[get_nets -quiet -of_objects $source]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }

      # Step into a hierarchical instance by the name of its port net
      if {[get_property $pin is_hierarchical]} {
        lappend queue {*}[get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
        continue
      }
      set kind [tree_kind $pin]
      dict set tree_pins [get_full_name $pin] [list $kind $pin]
      if {$kind in {buffer gate}} {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          dict set tree_pins [get_full_name $output] [list $kind $output]
          lappend queue {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
}
if {![dict size $tree_pins]} {
  puts "$check: $scenario found no clock tree"
  lappend results "verdict fail no clock tree pins found"
  write_results $results_file $results
  exit 1
}

# Measure the worst slew of each kind of pin, and the pins over the limit
set worst [dict create]
set over {}
set counts [dict create]
dict for {name entry} $tree_pins {
  lassign $entry kind pin
  set slew [get_property $pin slew_max]
  dict incr counts $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$clock_limit ne "" && $slew > $clock_limit} {
    lappend over [list $slew $name]
  }
}
set overall ""
foreach kind {buffer gate register macro} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] slew name
    lappend results "figure worst_slew_$kind [format_ps $slew]" "figure pins_$kind [dict get $counts $kind]"
    if {$overall eq "" || $slew > [lindex $overall 0]} {
      set overall [list $slew $name]
    }
  }
}
lappend results "figure worst_slew [format_ps [lindex $overall 0]]" \
  "figure clock_limit [expr {$clock_limit eq "" ? "none" : [format_ps $clock_limit]}]" \
  "figure pins_over_limit [llength $over]"

# Write the worst pins of each kind and those over the limit
set channel [open $report w]
puts $channel "Clock tree slew of $level, mode $mode, corner $corner"
foreach line $inputs {
  puts $channel [lrange $line 1 end]
}
puts $channel "transition limits in the constraints: [expr {[llength $limit_texts] ? [join $limit_texts {; }] : "none"}]"
puts $channel "clock-path limit: [expr {$clock_limit eq "" ? "none" : "[format_ps $clock_limit] ps"}]"
puts $channel ""
dict for {kind entry} $worst {
  puts $channel [format "%-9s %6d pins, worst %7s ps at %s" $kind [dict get $counts $kind] [format_ps [lindex $entry 0]] [lindex $entry 1]]
}
if {[llength $over]} {
  puts $channel "\npins over the limit, worst first:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 49] {
    puts $channel [format "%7s ps %s" [format_ps [lindex $entry 0]] [lindex $entry 1]]
  }
}
close $channel

# Give the verdict of this level, mode and corner
if {$clock_limit eq ""} {
  lappend results "verdict pass no transition limit of the constraints binds the clock pins"
} elseif {[llength $over]} {
  lappend results "verdict fail [llength $over] tree pins over the limit of [format_ps $clock_limit] ps, worst [format_ps [lindex $overall 0]] ps at [lindex $overall 1]"
} else {
  lappend results "verdict pass every tree pin within [format_ps $clock_limit] ps"
}
write_results $results_file $results
foreach line $results {
  if {[regexp {^(figure|verdict) } $line]} {
    puts "$check: $scenario $line"
  }
}
exit [string match "verdict fail*" [lindex $results end]]
