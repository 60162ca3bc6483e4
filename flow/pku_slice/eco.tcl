# Slice timing ECO

source flow/pku_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/common/eco.tcl
source flow/common/pins.tcl

set sdc_mode $repair_mode
set ::clock_tree_built 1
open_stage route $repair_corners
hold_clock_layers
extract_routed route
read_constraints $::env(SDC)
report_stage_timing eco_start
report_stage_hold eco_start

# Leave the routed database as it is when setup meets and hold keeps its margin
# Hold is held to the stage's margin, as the repair below does, because the top
# times the slice's hold paths a few ps shorter than the slice does alone.
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
if {$setup_slack >= 0 && $hold_slack >= [stage_margin eco hold]} {
  puts "eco: nothing to repair"
  report_utilization eco
  check_spares $spare_group $spare_tie $spare_groups final
  save_stage final
  extract_routed final
  exit
}

# Repair on the extracted wires with the fillers out of the way
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin [stage_margin eco setup]
}
set hold_cells [read_list $tech_dir/hold_cells.txt]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin [stage_margin eco hold]

# Mend the slew of the new delay cells while they may still be resized, then bar them again
repair_design
set_dont_use [read_list $tech_dir/dont_use.txt]

# Buffer again the ports whose buffers the repairs took out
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

extract_routed final
report_stage_timing eco
report_stage_hold eco
