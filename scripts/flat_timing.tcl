# Flat timing of the top with its slices

source scripts/checks_common.tcl
source scripts/port_reference.tcl

set check flat_timing
set mode [env_value CHECK_MODE]
set corner [env_value CHECK_CORNER]
set clocks [env_value CHECK_CLOCKS propagated]
set min_slack [env_value CHECK_MIN_SLACK 0]
set expected_slices [env_value CHECK_SLICES 8]
set report [env_value CHECK_REPORT]
set results_file [env_value CHECK_RESULTS]
set scenario "$mode $corner"
set results [list "input mode $mode" "input corner $corner" "input clocks $clocks"]
file mkdir [file dirname $report]

# Read the libraries, both netlists and the parasitics of every level
if {[catch {
  lassign [load_flat_top $corner $mode $clocks] slices inputs
  lappend results {*}$inputs
  if {[llength $slices] != $expected_slices} {
    error "found [llength $slices] pku_slice instances, expected $expected_slices"
  }

  # Find the slice pins that the top leaves open
  set open_pins {}
  foreach slice $slices {
    foreach pin [get_pins -of_objects $slice] {
      if {![llength [get_nets -quiet -of_objects $pin]]} {
        lappend open_pins [get_full_name $pin]
      }
    }
  }
} message]} {
  puts "$check: $scenario could not read its inputs: $message"
  lappend results "verdict fail could not read its inputs: $message"
  write_results $results_file $results
  exit 1
}
puts "$check: $scenario read [llength $slices] slices, clocks $clocks"

# Return the names of the nets that a SPEF file holds, without escapes
proc spef_nets {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set map [dict create]
  foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    dict set map *$index $name
  }
  set names [dict create]
  foreach {- reference} [regexp -all -inline -line {^\*D_NET (\S+) } $text] {
    if {[dict exists $map $reference]} {
      set reference [dict get $map $reference]
    }
    dict set names [string map {\\ {}} $reference] 1
  }
  return $names
}

# List the nets of one level that join two or more pins or ports but are missing from its SPEF.
# The timer counts a net that crosses a slice's edge as annotated when either half is, so each
# half is checked against its own file.
proc nets_missing_from {spef_names prefix nets} {
  set missing {}
  foreach net $nets {
    set name [get_full_name $net]
    set local [string range $name [string length $prefix] end]
    set connections [llength [get_pins -quiet -of_objects $net]]
    if {$prefix eq ""} {
      incr connections [llength [get_ports -quiet -of_objects $net]]
    } elseif {[get_pins -quiet $name] ne ""} {
      incr connections
    }
    if {$connections >= 2 && ![dict exists $spef_names $local]} {
      lappend missing $name
    }
  }
  return $missing
}

# List the nets that a level's SPEF holds but its netlist lacks, as the buffers of a discarded
# repair would leave. Names are compared without escapes, as in the SPEF's list.
proc nets_not_in_netlist {spef_names prefix nets} {
  set netlist_names [dict create]
  foreach net $nets {
    set local [string range [get_full_name $net] [string length $prefix] end]
    dict set netlist_names [string map {\\ {}} $local] 1
  }
  set extra {}
  foreach name [dict keys $spef_names] {
    if {![dict exists $netlist_names $name]} {
      lappend extra $prefix$name
    }
  }
  return $extra
}

# Return 1 when a driver's net reaches a load: a cell input, an output port or a slice pin
proc drives_load {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }

  # A net inside a slice that carries one of its ports goes on at the top
  set name [get_full_name $net]
  set slash [string first / $name]
  if {$slash > 0} {
    set port_pin [get_pins -quiet [string range $name 0 $slash-1]/[string range $name $slash+1 end]]
    if {$port_pin ne "" && [get_property $port_pin direction] eq "output"} {
      return 1
    }
  }
  return 0
}

# Sort the drivers without parasitics, or with only a part, into loaded and unloaded ones.
# A loaded one fails the run, since its delay would be timed as if its net had no wire.
lassign [annotation_counts $report.annotation] unannotated partial
set channel [open $report.annotation]
set missing_drivers {}
set unloaded_drivers {}
set unfound_drivers {}
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend unfound_drivers $name
  } elseif {[drives_load $driver]} {
    lappend missing_drivers $name
  } else {
    lappend unloaded_drivers $name
  }
}
close $channel
set listed [expr {[llength $missing_drivers] + [llength $unloaded_drivers] + [llength $unfound_drivers]}]
if {$listed != $unannotated + $partial} {
  lappend unfound_drivers "the list holds $listed drivers, the counts $unannotated and $partial"
}

# Check each level's nets against the file read for it, both ways
set top_spef_names [spef_nets [string map [list CORNER $corner] [env_value TOP_SPEF]]]
set slice_spef_names [spef_nets [string map [list CORNER $corner] [env_value SLICE_SPEF]]]
set top_nets [get_nets *]
set missing_nets [nets_missing_from $top_spef_names "" $top_nets]
set spef_only_nets [nets_not_in_netlist $top_spef_names "" $top_nets]
foreach slice $slices {
  set prefix [get_full_name $slice]/
  set slice_nets [get_nets -quiet $prefix*]
  lappend missing_nets {*}[nets_missing_from $slice_spef_names $prefix $slice_nets]
  lappend spef_only_nets {*}[nets_not_in_netlist $slice_spef_names $prefix $slice_nets]
}

lappend results "figure unannotated_drivers $unannotated" "figure partial_drivers $partial" \
  "figure nets_missing_from_spef [llength $missing_nets]" \
  "figure spef_nets_not_in_netlist [llength $spef_only_nets]" \
  "figure unannotated_loaded_drivers [llength $missing_drivers]" \
  "figure unannotated_unloaded_drivers [llength $unloaded_drivers]" \
  "figure open_slice_pins [llength $open_pins]"
puts "$check: $scenario $unannotated drivers without parasitics and $partial in part,\
  [llength $missing_drivers] of them loaded"

# Sort the slice pins into the exponent loop and the registered buses
set loop_outputs {}
set loop_inputs {}
set bus_outputs {}
set bus_inputs {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
    if {[string match exp_slice* [get_property $pin name]]} {
      lappend loop_outputs $pin
    } else {
      lappend bus_outputs $pin
    }
  }
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    if {[string match exp_row* [get_property $pin name]]} {
      lappend loop_inputs $pin
    } else {
      lappend bus_inputs $pin
    }
  }
}
if {![llength $loop_outputs] || ![llength $loop_inputs]} {
  puts "$check: $scenario found no exponent loop pins"
  lappend results "verdict fail no exponent loop pins on the slices"
  write_results $results_file $results
  exit 1
}

# Sort the registers by level, for the hold left inside each
set slice_registers {}
set top_registers {}
foreach register [all_registers -cells] {
  if {[string match g_slice* [get_full_name $register]]} {
    lappend slice_registers $register
  } else {
    lappend top_registers $register
  }
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]

# Measure the worst slack of the whole design and of each group of paths
set figures [dict create]
dict set figures setup [worst_path_slack max]
dict set figures hold [worst_path_slack min]
dict set figures loop_setup [worst_path_slack max -through $loop_outputs -through $loop_inputs]
dict set figures loop_hold [worst_path_slack min -through $loop_outputs -through $loop_inputs]
dict set figures slice_to_top_setup [worst_path_slack max -through $bus_outputs]
dict set figures slice_to_top_hold [worst_path_slack min -through $bus_outputs]
dict set figures top_to_slice_setup [worst_path_slack max -through $bus_inputs]
dict set figures top_to_slice_hold [worst_path_slack min -through $bus_inputs]
dict set figures slice_registers_hold [worst_path_slack min -from $slice_registers -to $slice_registers]
dict set figures top_registers_hold [worst_path_slack min -from $top_starts -to $top_ends]

# Measure the loop from each slice, since each launches into all eight
foreach slice $slices {
  set index [regsub -all {\D} [lindex [split [get_full_name $slice] .] 0] ""]
  set outputs [get_pins -of_objects $slice -filter "direction == output && name =~ exp_slice*"]
  dict set figures loop_setup_from_$index [worst_path_slack max -through $outputs -through $loop_inputs]
}
dict set figures setup_tns [total_negative_slack -max]
dict set figures hold_tns [total_negative_slack -min]

# Judge every slack against the limit
set missing {}
set negative {}
dict for {name value} $figures {
  lappend results "figure $name [format_ps $value]"
  if {[string match *tns $name]} {
    continue
  }
  if {$value eq ""} {
    if {$name in {setup hold loop_setup loop_hold}} {
      lappend missing $name
    }
  } elseif {$value < $min_slack} {
    lappend negative "$name [format_ps $value]"
  }
}

# Write the paths behind the figures
set channel [open $report w]
puts $channel "Flat timing of pku_top, mode $mode, corner $corner, clocks $clocks"
foreach line $inputs {
  puts $channel [lrange $line 1 end]
}
puts $channel "open slice pins: [llength $open_pins] [join [lrange $open_pins 0 9] {, }]"
puts $channel "drivers without parasitics: $unannotated, partial: $partial (list in [file tail $report].annotation)"
puts $channel "loaded drivers without parasitics: [llength $missing_drivers] [join [lrange $missing_drivers 0 9] {, }]"
puts $channel "unloaded drivers without parasitics: [llength $unloaded_drivers]"
puts $channel "nets missing from their SPEF: [llength $missing_nets] [join [lrange $missing_nets 0 9] {, }]"
puts $channel "nets in their SPEF but not their netlist: [llength $spef_only_nets] [join [lrange $spef_only_nets 0 9] {, }]"
puts $channel ""
dict for {name value} $figures {
  puts $channel [format "%-26s %10s" $name [format_ps $value]]
}
close $channel
set paths [list \
  "worst setup" {-path_delay max} \
  "worst hold" {-path_delay min} \
  "exponent loop setup" [list -path_delay max -through $loop_outputs -through $loop_inputs] \
  "exponent loop hold" [list -path_delay min -through $loop_outputs -through $loop_inputs] \
  "slice to top setup" [list -path_delay max -through $bus_outputs] \
  "slice to top hold" [list -path_delay min -through $bus_outputs] \
  "top to slice setup" [list -path_delay max -through $bus_inputs] \
  "top to slice hold" [list -path_delay min -through $bus_inputs] \
  "hold between slice registers" [list -path_delay min -from $slice_registers -to $slice_registers] \
  "hold between top registers and ports" [list -path_delay min -from $top_starts -to $top_ends]]
foreach {title options} $paths {
  set channel [open $report a]
  puts $channel "\n=== $title"
  close $channel
  report_checks {*}$options -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# Give the verdict of this mode and corner
set problems {}
if {[llength $missing_drivers]} {
  lappend problems "[llength $missing_drivers] loaded drivers without parasitics\
    ([join [lrange $missing_drivers 0 2] {, }])"
}
if {[llength $missing_nets]} {
  lappend problems "[llength $missing_nets] nets missing from their SPEF ([join [lrange $missing_nets 0 2] {, }])"
}
if {[llength $spef_only_nets]} {
  lappend problems "[llength $spef_only_nets] nets in their SPEF but not their netlist\
    ([join [lrange $spef_only_nets 0 2] {, }])"
}
if {[llength $unfound_drivers]} {
  lappend problems "annotation list not understood: [join [lrange $unfound_drivers 0 2] {, }]"
}
if {[llength $open_pins]} {
  lappend problems "[llength $open_pins] slice pins open at the top"
}
if {[llength $missing]} {
  lappend problems "no paths for [join $missing {, }]"
}
if {[llength $negative]} {
  lappend problems "slack under $min_slack ps: [join $negative {, }]"
}
if {[llength $problems]} {
  lappend results "verdict fail [join $problems {; }]"
} else {
  lappend results "verdict pass every slack at least $min_slack ps"
}
write_results $results_file $results
foreach line $results {
  if {[regexp {^(figure|verdict) } $line]} {
    puts "$check: $scenario $line"
  }
}
exit [expr {[llength $problems] > 0}]
