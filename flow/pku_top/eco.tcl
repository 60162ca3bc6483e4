# Top timing ECO

source flow/pku_top/settings.tcl
source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/common/eco.tcl
source flow/common/pins.tcl

# List the pins over their slew limit in any scene
proc slew_violators {path} {
  report_check_types -max_slew -violators > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

set sdc_mode $setup_mode
set ::clock_tree_built 1
open_stage route $repair_corners
hold_clock_layers
extract_routed route
read_constraints $::env(SDC)
report_stage_timing eco_start
set start_setup [expr {1e12 * [sta::worst_slack_cmd max]}]

# Judge hold in the flow mode, which holds the shift paths too. The functional mode's case analysis
# stays in the timer when the constraints are read again, so it is taken off first.
unset_case_analysis [get_ports $held_ports]
set sdc_mode $hold_mode
read_constraints $::env(SDC)
report_stage_hold eco_start
set start_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_slack $start_hold
set start_slew [slew_violators $level_dir/reports/eco_start.slew.rpt]
puts "eco: [llength $start_slew] pins over their slew limit on the routed layout"

# Leave the routed database as it is when nothing misses. Hold counts as met only above the ECO's
# own margin, because sign-off reads port hold paths up to 3 ps tighter than this timer (top-signoff-3).
set eco_hold_margin 5
if {$start_setup >= 0 && $start_hold >= $eco_hold_margin && [llength $start_slew] == 0} {
  puts "eco: nothing to repair"
  report_utilization eco
  check_spares $spare_group $spare_tie $spare_groups final
  save_stage final
  extract_routed final
  exit
}

# Repair on the extracted wires with the fillers out of the way. The last gasp of setup repair is
# left out, since it resizes clock buffers, which moves the slices' clock pins against each other.
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental
if {$start_setup < 0} {
  set sdc_mode $setup_mode
  read_constraints $::env(SDC)
  repair_timing -setup -setup_margin [stage_margin eco setup] -skip_size_down -skip_last_gasp
  unset_case_analysis [get_ports $held_ports]
  set sdc_mode $hold_mode
  read_constraints $::env(SDC)
  set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
}

# Repair only the ends below the ECO's hold margin. The full margin of the clock tree stage would pad
# some 2,000 ends that routing left a few ps short of it, and the detailed router then could not
# clear the rerouted nets.
if {$hold_slack < $eco_hold_margin} {
  set hold_cells [read_list $tech_dir/hold_cells.txt]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Buffer each wire that breaks a slew limit halfway between its driver and the load. Design repair
# is not used for it, for the reason given below.
set slew_buffer BUFx4_ASAP7_75t_R
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $start_slew {
  set load [get_pins $name]
  set net [get_nets -of_objects $load]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: $name has no single driver, so its slew is left to sign-off"
    continue
  }
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
  lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] load_x load_y
  set x [expr {($driver_x + $load_x) / 2.0 / $units}]
  set y [expr {($driver_y + $load_y) / 2.0 / $units}]
  set buffer [insert_buffer -buffer_cell $slew_buffer -net [get_full_name $net] -load_pins $name -location [list $x $y]]
  puts [format "eco: buffer %s at (%.1f, %.1f) um for the slew at %s" [$buffer getName] $x $y $name]
}

# Bar the delay cells again and legalize. Design repair is left out, because on extracted wires it
# buffers some 4,000 nets over the slices for sharper edges, and the router then cannot clear them.
set_dont_use [read_list $tech_dir/dont_use.txt]
buffer_logic_ports $port_buffer $held_ports
detailed_placement
check_placement

# Route again what the repair changed
set touched [touched_nets $snapshot]
puts "eco: [llength $touched] nets touched, [destroy_wires $touched] of them with wires"
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/eco_drc.rpt -verbose 1

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement
report_utilization eco
report_vt_share eco
check_spares $spare_group $spare_tie $spare_groups final
save_stage final

# Time the final layout, setup in the functional mode and hold in the flow mode
extract_routed final
report_stage_hold eco
foreach scene $repair_corners {
  report_checks -path_delay min -scenes $scene -format slack_only >> $level_dir/reports/eco.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $level_dir/reports/eco.electrical.rpt
set sdc_mode $setup_mode
read_constraints $::env(SDC)
report_clock_skew
report_stage_timing eco
foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -format slack_only >> $level_dir/reports/eco.timing.rpt
}

# Count the slew misses of the repaired layout
set final_slew [slew_violators $level_dir/reports/eco_final.slew.rpt]
puts "eco: [llength $final_slew] pins over their slew limit on the repaired layout"

# Keep the routed layout where the repair lost setup slack, no end missed hold and no pin broke its
# slew limit. The repair works on the exponent loop, which this timer reads some 70 ps slower than
# sign-off does, because it takes the slices' setup arcs 80 ps more pessimistic than their models
# give them, and the rerouted nets can cost more than the repair gained.
set final_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$final_setup < $start_setup && $start_hold >= $eco_hold_margin && [llength $start_slew] == 0} {
  foreach suffix {odb def v spef} {
    file copy -force $level_dir/route.$suffix $level_dir/final.$suffix
  }
  puts [format "eco: setup went from %.1f to %.1f ps, so final is the routed layout" $start_setup $final_setup]
}
