# Top routing

source flow/pku_top/settings.tcl
source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/common/pins.tcl

set sdc_mode $setup_mode
set ::clock_tree_built 1
open_stage cts $repair_corners
hold_clock_layers

# Route globally, and stop here if any gcell overflows. The router writes the congestion report
# only where gcells overflow, so an old one is removed first.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_report $level_dir/reports/route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -guide_file $level_dir/route.guide -verbose
set overflows 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflows [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "global_route: $overflows gcells overflow"
if {$overflows > 0} {
  error "global routing overflows in $overflows gcells, listed in $congestion_report"
}
estimate_parasitics -global_routing
report_stage_timing global_route
report_stage_hold global_route

# Repair setup on the global routes against the stage's margin, and route again what it changed
# The repair touches only the cells of failing paths, because a repair of the whole design lifts
# the routed slack far past the clock tree stage's prediction.
set route_margin [stage_margin global_route setup]
if {$route_margin ne "-"} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_margin -skip_size_down -skip_last_gasp {*}[tool_options route_repair]

  # Buffer again the ports whose buffers the repair took out
  buffer_logic_ports $port_buffer $held_ports
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage_timing global_route_repair
  report_stage_hold global_route_repair
}

# Stop before detailed routing while setup misses by more than the routed wires are known to give back
set global_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$global_wns < -$route_setup_limit} {
  error [format "setup misses by %.1f ps at global route, over the %.0f ps that detailed routing may regain" \
    [expr {-$global_wns}] $route_setup_limit]
}

# Repair antennas on the global routes
set antennas [check_antennas]
puts "global_route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas
}

detailed_route -output_drc $level_dir/reports/route_drc.rpt -verbose 1

# Fill the rows and join the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement

report_stage_timing route
report_stage_hold route
foreach scene $repair_corners {
  report_checks -path_delay min_max -scenes $scene -format slack_only >> $level_dir/reports/route.hold.rpt
}
check_spares $spare_group $spare_tie $spare_groups route
save_stage route
