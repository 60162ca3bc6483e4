# Slice routing

source flow/pku_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/common/pins.tcl

set sdc_mode $repair_mode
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
global_route -congestion_report_file $congestion_report -verbose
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
set route_margin [stage_margin global_route setup]
if {$route_margin ne "-"} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $route_margin

  # Buffer again the ports whose buffers the repair took out
  buffer_logic_ports $port_buffer $held_ports
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage_timing global_route_repair
  report_stage_hold global_route_repair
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

# Add the worst slack of each group at each corner
foreach scene $repair_corners {
  foreach {delay kind} {max timing min hold} {
    set channel [open $level_dir/reports/route.$kind.rpt a]
    puts $channel "\nCorner $scene"
    close $channel
    report_checks -path_delay $delay -scenes $scene -format slack_only >> $level_dir/reports/route.$kind.rpt
  }
}
check_spares $spare_group $spare_tie $spare_groups route
save_stage route
