# Metal-only change of a routed level

source flow/$::env(LEVEL)/settings.tcl
source flow/common/setup.tcl
source flow/common/eco.tcl
source flow/common/metal_eco.tcl

set base $::env(METAL_BASE)
set change $::env(METAL_CHANGE)
set report_dir $level_dir/reports

# Time the base in the functional mode at the repair corners, on its own extracted wires
set sdc_mode func
set ::clock_tree_built 1
read_corner_libraries $repair_corners
read_db $base
read_constraints $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed base
report_stage_timing metal_base
report_stage_hold metal_base
set base_slacks [driver_slacks]

# Record the base
set block [ord::get_db_block]
set base_places [instance_places]
set base_wiring [layout_wiring]
set base_pins [net_pins]
set base_extras [layout_extras]
puts "metal_eco: base $base with [dict size $base_places] instances and [dict size $base_wiring] nets"

# Apply the change
puts "metal_eco: applying $change"
source $change

# Stop on any instance that was added, removed, moved, resized or swapped, fillers included
fail_on [changed_places $base_places] "instances differ from the base"
puts "metal_eco: every instance keeps its master, place and orientation"
fail_on [changed_extras $base_extras] "kinds of ports, obstructions or blockages differ from the base"

# Find the nets whose pins changed, and remove their wires. A net that the change removed is gone
# with its wire.
set rerouted [changed_nets $base_pins]
if {[llength $rerouted] == 0} {
  error "metal_eco FAIL: $change changes the pins of no net"
}
set rerouted_names [lsort [lmap net $rerouted {$net getName}]]
set removed_names {}
foreach name [dict keys $base_pins] {
  if {[$block findNet $name] eq "NULL"} {
    lappend removed_names $name
  }
}
write_list $level_dir/rerouted_nets.txt $rerouted_names
puts "metal_eco: [llength $rerouted] nets to reroute: [join $rerouted_names { }]"
if {[llength $removed_names] > 0} {
  puts "metal_eco: [llength $removed_names] nets removed: [join $removed_names { }]"
}
destroy_wires $rerouted

# Route the changed nets alone, with every other net held
hold_clock_layers
set held [hold_nets $rerouted]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route
detailed_route {*}[tool_options metal_route] -output_drc $report_dir/metal_eco_route_drc.rpt -verbose 1
release_nets $held

# Check that every other net keeps the base's wiring
fail_on [changed_wiring $base_wiring [concat $rerouted_names $removed_names]] "nets other than the rerouted ones differ from the base"
puts "metal_eco: every net but the [llength $rerouted] rerouted ones has the base's wiring"

# Check the whole layout against the routing rules. Opens need no check here, because the
# extraction below stops on any metal that reaches no pin.
set drc_report $report_dir/metal_eco_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set drc_text [read $channel]
close $channel
set violations [regexp -all -line {^violation type} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  error "metal_eco FAIL: $drc_report holds lines that are not read as violations"
}
puts "metal_eco: $violations routing rule violations ($drc_report)"
if {$violations > 0} {
  error "metal_eco FAIL: $violations routing rule violations"
}

# Extract and save the level, and time it on the new wires
extract_routed final
save_stage final
report_stage_timing metal_eco
report_stage_hold metal_eco
set slacks [driver_slacks]
foreach name $rerouted_names {
  lassign [dict get $slacks $name] setup hold
  set before [expr {[dict exists $base_slacks $name] ? [join [dict get $base_slacks $name] { and }] : "none"}]
  puts "metal_eco: net $name at its driver: setup $setup ps, hold $hold ps (base: $before)"
}
puts "metal_eco PASS: [llength $rerouted] nets rerouted, no instance and no other net changed"
