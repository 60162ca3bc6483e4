# Slice timing model against flat timing

source scripts/checks_common.tcl
source scripts/port_reference.tcl

set check liberty_vs_flat
set view [env_value CHECK_VIEW]
set mode [env_value CHECK_MODE]
set corner [env_value CHECK_CORNER]
set clocks [env_value CHECK_CLOCKS propagated]
set min_slack [env_value CHECK_MIN_SLACK 0]
set expected_slices [env_value CHECK_SLICES 8]
set tables_dir [env_value CHECK_TABLES]
set scenario "$mode $corner $view"
file mkdir $tables_dir
set table_file $tables_dir/${view}_${mode}_$corner.txt
if {$view ni {model flat}} {
  error "CHECK_VIEW must be model or flat, not $view"
}

# Link the top with a leaf cell from the slice's Liberty model in each slice's place
proc load_model_top {corner mode clocks} {
  set tech_dir [env_value TECH_DIR]
  set top_netlist [env_value TOP_NETLIST]
  set top_spef [string map [list CORNER $corner] [env_value TOP_SPEF]]
  set model [string map [list CORNER [string toupper $corner]] [env_value SLICE_MODEL]]
  require_files $top_netlist $top_spef $model
  read_timing $tech_dir $corner [list $model]
  if {[get_libs -quiet pku_slice_$corner] eq ""} {
    error "$model holds no library pku_slice_$corner"
  }
  read_verilog $top_netlist
  link_design pku_top

  set slices {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "pku_slice"} {
      if {[get_property $cell is_hierarchical]} {
        error "[get_full_name $cell] is hierarchical; the model was not linked into it"
      }
      lappend slices $cell
    }
  }

  set ::env(SIGNOFF_MODE) $mode
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/pku_top.sdc
  read_spef $top_spef
  return [list $slices [list "input netlist_pku_top $top_netlist" "input spef_pku_top $top_spef" \
    "input model_pku_slice $model"]]
}

# Name the group of a slice pin: the exponent loop, the rotator, the scan chains or the other
# buses. The scan pins are kept apart because their paths start or end at the top's scan ports.
proc pin_class {name direction} {
  switch -glob -- $name {
    exp_slice* { return loop_out }
    exp_row* { return loop_in }
    rot_send* { return rotator_send }
    rot_receive* { return rotator_receive }
    scan_in* - scan_out* { return scan_ports }
  }
  return [expr {$direction eq "output" ? "slice_to_top" : "top_to_slice"}]
}
set classes {slice_to_top top_to_slice loop_out loop_in rotator_send rotator_receive scan_ports}

# Return the worst slack in ps of every path through a pin, or empty when none is timed
proc pin_slack {pin delay} {
  set value [get_property $pin slack_$delay]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Return memory when a path through a slice pin starts or ends at a memory inside the slice, a
# dash when none does, and empty when the trace finds no register at all
proc reaches_memory {pin direction} {
  if {$direction eq "output"} {
    set ends [get_fanin -to $pin -flat -startpoints_only]
  } else {
    set ends [get_fanout -from $pin -flat -endpoints_only]
  }
  set found ""
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    if {[string match fake* [get_property [get_cells -of_objects $end] ref_name]]} {
      return memory
    }
    set found -
  }
  return $found
}

# Write the table of this view, or the reason why it could not be read
proc write_table {path lines} {
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Read the view
set results [list "input mode $mode" "input corner $corner" "input clocks $clocks"]
if {[catch {
  if {$view eq "model"} {
    lassign [load_model_top $corner $mode $clocks] slices inputs
  } else {
    lassign [load_flat_top $corner $mode $clocks] slices inputs
  }
  lappend results {*}$inputs
  if {[llength $slices] != $expected_slices} {
    error "found [llength $slices] pku_slice instances, expected $expected_slices"
  }
} message]} {
  puts "$check: $scenario could not read its inputs: $message"
  write_table $table_file [list "error could not read its inputs: $message"]
  if {$view eq "flat"} {
    lappend results "verdict fail the flat top could not read its inputs: $message"
    write_results [env_value CHECK_RESULTS] $results
  }
  exit 1
}
puts "$check: $scenario read [llength $slices] slices"

# Find the loaded top nets at the slice pins that have no parasitics in this view
lassign [annotation_counts $table_file.annotation] unannotated partial
set channel [open $table_file.annotation]
set unannotated_drivers [lmap line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set name
}]
close $channel
set boundary_unannotated {}
foreach name $unannotated_drivers {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "pku_slice"} {
      lappend boundary_unannotated $name
      break
    }
  }
}

# Measure every slice pin but the clock
set lines [list "view $view" "unannotated $unannotated $partial" "boundary_unannotated [llength $boundary_unannotated]\
  [join [lrange $boundary_unannotated 0 4] { }]"]
set pins 0
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$name eq "ck_core"} {
      continue
    }
    set setup [pin_slack $pin max]
    set hold [pin_slack $pin min]
    set estimate -
    if {$view eq "flat"} {
      set estimate [reaches_memory $pin $direction]
      if {$estimate eq ""} {
        set estimate [expr {$setup eq "" && $hold eq "" ? "-" : "untraced"}]
      }
    }
    lappend lines [list pin [get_full_name $pin] [pin_class $name $direction] \
      [expr {$setup eq "" ? "-" : $setup}] [expr {$hold eq "" ? "-" : $hold}] $estimate]
    incr pins
  }
}
write_table $table_file $lines
puts "$check: $scenario measured $pins slice pins"
if {$view eq "model"} {
  exit 0
}

# Read the model's table of the same mode and corner
set report [env_value CHECK_REPORT]
set results_file [env_value CHECK_RESULTS]
set model_file $tables_dir/model_${mode}_$corner.txt
proc read_table {path} {
  if {![file isfile $path]} {
    error "no table $path"
  }
  set channel [open $path]
  set rows [dict create]
  set header [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "error"} {
      close $channel
      error "the model top [lrange $line 1 end]"
    } elseif {[lindex $line 0] eq "pin"} {
      dict set rows [lindex $line 1] [lrange $line 2 end]
    } elseif {$line ne ""} {
      dict set header [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  return [list $header $rows]
}
if {[catch {
  lassign [read_table $model_file] model_header model_rows
  lassign [read_table $table_file] flat_header flat_rows
} message]} {
  puts "$check: $scenario $message"
  lappend results "verdict fail $message"
  write_results $results_file $results
  exit 1
}
lappend results "input model_table $model_file"

# Compare each pin's slacks: the difference is the model's slack less the flat one
set problems {}
set one_view {}
set negative {}
set rows {}
set timed [dict create]
dict for {name flat} $flat_rows {
  lassign $flat class flat_setup flat_hold estimate
  if {![dict exists $model_rows $name]} {
    lappend one_view "$name (flat only)"
    continue
  }
  lassign [dict get $model_rows $name] - model_setup model_hold
  set row [list $name $class $estimate]
  foreach kind {setup hold} model_value [list $model_setup $model_hold] flat_value [list $flat_setup $flat_hold] {
    if {($model_value eq "-") != ($flat_value eq "-")} {
      lappend one_view "$name $kind ([expr {$model_value eq "-" ? "flat" : "model"}] only)"
    }
    foreach view_name {model flat} value [list $model_value $flat_value] {
      if {$value ne "-" && $value < $min_slack} {
        lappend negative "$name $kind $view_name [format_ps $value]"
      }
    }
    set difference -
    if {$model_value ne "-" && $flat_value ne "-"} {
      set difference [expr {$model_value - $flat_value}]
      dict set timed $class $kind 1
    }
    lappend row $model_value $flat_value $difference
  }
  lappend rows $row
}
dict for {name -} $model_rows {
  if {![dict exists $flat_rows $name]} {
    lappend one_view "$name (model only)"
  }
}

# Return the signed value of largest size, or a dash
proc largest {values} {
  set best -
  foreach value $values {
    if {$value ne "-" && ($best eq "-" || abs($value) > abs($best))} {
      set best $value
    }
  }
  return $best
}

# Return the smallest value, or a dash
proc smallest {values} {
  set best -
  foreach value $values {
    if {$value ne "-" && ($best eq "-" || $value < $best)} {
      set best $value
    }
  }
  return $best
}

# Sum up each class and the whole boundary; a row is {pin class estimate model flat difference
# (setup) model flat difference (hold)}
proc column {rows index {estimates all}} {
  set values {}
  foreach row $rows {
    if {$estimates eq "all" || ($estimates eq "measured") == ([lindex $row 2] eq "-")} {
      lappend values [lindex $row $index]
    }
  }
  return $values
}
proc show {value} {
  return [expr {$value eq "-" ? "-" : [format %+.1f $value]}]
}
# Return the largest value, or a dash
proc greatest {values} {
  set best -
  foreach value $values {
    if {$value ne "-" && ($best eq "-" || $value > $best)} {
      set best $value
    }
  }
  return $best
}

set estimate_count [llength [lsearch -all -exact [column $rows 2] memory]]
set untraced [lsearch -all -inline -index 2 -exact $rows untraced]
set untimed 0
foreach row $rows {
  if {[lindex $row 3] eq "-" && [lindex $row 4] eq "-" && [lindex $row 6] eq "-" && [lindex $row 7] eq "-"} {
    incr untimed
  }
}
set figures [list pins [llength $rows] pins_untimed $untimed pins_through_memory $estimate_count \
  setup_difference [show [largest [column $rows 5]]] hold_difference [show [largest [column $rows 8]]] \
  setup_model_above_flat [show [greatest [column $rows 5]]] hold_model_above_flat [show [greatest [column $rows 8]]] \
  setup_difference_measured [show [largest [column $rows 5 measured]]] \
  hold_difference_measured [show [largest [column $rows 8 measured]]]]
foreach class $classes {
  set class_rows [lsearch -all -inline -index 1 -exact $rows $class]
  lappend figures ${class}_pins [llength $class_rows] \
    ${class}_setup_model [show [smallest [column $class_rows 3]]] \
    ${class}_setup_flat [show [smallest [column $class_rows 4]]] \
    ${class}_setup_difference [show [largest [column $class_rows 5]]] \
    ${class}_hold_model [show [smallest [column $class_rows 6]]] \
    ${class}_hold_flat [show [smallest [column $class_rows 7]]] \
    ${class}_hold_difference [show [largest [column $class_rows 8]]]
  if {![dict exists $timed $class setup] && ![dict exists $timed $class hold]} {
    lappend problems "no timed path in class $class"
  }
}

# Check the exponent loop out of every slice and back into it
set loop_lines {}
foreach slice $slices {
  set prefix [get_full_name $slice]/
  set loop_rows {}
  foreach row [lsearch -all -inline -regexp -index 1 $rows {^loop_}] {
    if {[string first $prefix [lindex $row 0]] == 0} {
      lappend loop_rows $row
    }
  }
  set out_rows [lsearch -all -inline -index 1 -exact $loop_rows loop_out]
  set in_rows [lsearch -all -inline -index 1 -exact $loop_rows loop_in]
  if {![llength [lsearch -all -inline -not -exact [column $out_rows 4] -]] ||
      ![llength [lsearch -all -inline -not -exact [column $in_rows 4] -]]} {
    lappend problems "no timed exponent loop path out of or into [get_full_name $slice]"
  }
  lappend loop_lines [format "%-22s %9s %9s %9s %9s %9s %9s" [get_full_name $slice] \
    [show [smallest [column $out_rows 4]]] [show [largest [column $out_rows 5]]] \
    [show [smallest [column $in_rows 4]]] [show [largest [column $in_rows 5]]] \
    [show [smallest [column $loop_rows 7]]] [show [largest [column $loop_rows 8]]]]
}

# Give the inputs' own faults
foreach {view_name header} [list model $model_header flat $flat_header] {
  set boundary [dict get $header boundary_unannotated]
  if {[lindex $boundary 0] > 0} {
    lappend problems "[lindex $boundary 0] loaded boundary nets without parasitics in the $view_name top\
      ([join [lrange $boundary 1 3] {, }])"
  }
}
if {[llength $untraced]} {
  lappend problems "[llength $untraced] timed pins whose trace found no register\
    ([join [lrange [column $untraced 0] 0 2] {, }])"
}
if {[llength $one_view]} {
  lappend problems "[llength $one_view] pins timed in one view only ([join [lrange $one_view 0 2] {, }])"
}
if {[llength $negative]} {
  lappend problems "[llength $negative] slacks under $min_slack ps ([join [lrange $negative 0 2] {, }])"
}

# Write the report: the figures, the largest differences, the loop by slice and every pin
set channel [open $report w]
puts $channel "Slice timing model against flat timing, mode $mode, corner $corner, clocks $clocks"
foreach line $results {
  puts $channel [lrange $line 1 end]
}
puts $channel "difference = slack with the model less slack with the slice netlist, in ps"
puts $channel "estimate: memory = a path through the pin starts or ends at a memory, whose view is typical only"
puts $channel ""
foreach {name value} $figures {
  puts $channel [format "%-32s %10s" $name $value]
}
foreach {title index} {"largest setup differences" 5 "largest hold differences" 8} {
  puts $channel "\n=== $title"
  set ranked [lsort -real -decreasing -index end [lmap row $rows {
    set value [lindex $row $index]
    if {$value eq "-"} continue
    list {*}$row [expr {abs($value)}]
  }]]
  foreach row [lrange $ranked 0 19] {
    puts $channel [format "%-44s %-16s %-6s %9s %9s %9s" [lindex $row 0] [lindex $row 1] [lindex $row 2] \
      [show [lindex $row [expr {$index - 2}]]] [show [lindex $row [expr {$index - 1}]]] [show [lindex $row $index]]]
  }
}
puts $channel "\n=== exponent loop by slice (flat slack and largest difference, ps)"
puts $channel [format "%-22s %9s %9s %9s %9s %9s %9s" slice "out setup" "out diff" "in setup" "in diff" "hold" "hold diff"]
puts $channel [join $loop_lines "\n"]
puts $channel "\n=== every slice pin: setup model, flat, difference; hold model, flat, difference"
foreach row [lsort -index 0 [lsort -index 1 $rows]] {
  lassign $row name class estimate
  puts $channel [format "%-44s %-16s %-6s %9s %9s %9s %9s %9s %9s" $name $class $estimate \
    {*}[lmap value [lrange $row 3 end] {show $value}]]
}
close $channel

# Give the verdict of this mode and corner
foreach {name value} $figures {
  lappend results "figure $name $value"
}
if {$estimate_count} {
  lappend results "note $estimate_count pins have paths through a memory; their figures are estimates"
}
if {[llength $problems]} {
  lappend results "verdict fail [join $problems {; }]"
} else {
  lappend results "verdict pass every boundary pin timed in both views, every slack at least $min_slack ps"
}
write_results $results_file $results
foreach line $results {
  if {[regexp {^(verdict|note) } $line] || [regexp {^figure (setup|hold)_difference } $line]} {
    puts "$check: $scenario $line"
  }
}
exit [expr {[llength $problems] > 0}]
