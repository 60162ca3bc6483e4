# Top clock tree

source flow/pku_top/settings.tcl
source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/common/clock.tcl
source flow/common/pins.tcl

set sdc_mode $setup_mode
open_stage place $repair_corners

# Buffer the ports that meet logic
buffer_logic_ports $port_buffer $held_ports
detailed_placement
estimate_parasitics -placement

# Time the tree on M5 wires, which have under half the resistance of the platform's clock estimate
set_wire_rc -clock -layer $clock_wire_layer

# Build both trees with the slices on them. The builder reads each slice's insertion delay from the
# clock tree arcs of its model, so the slice pins are clocked early by that much and the slices'
# registers meet the top's at about the same time.
set clock_cells [read_list $tech_dir/clock_cells.txt]
clock_tree_synthesis -buf_list $clock_cells {*}[tool_options cts]
report_cts

# Give each slice clock pin a driver of its own at the pin. The slice's clock-to-output and setup
# arcs grow with the slew there, which a buffer of its own takes from 42 ps to 9 ps.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {iterm net} [macro_clock_pins] {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [iterm_centre $iterm] x y
  insert_buffer -buffer_cell $slice_clock_buffer -load_pins [list $pin_name] \
    -buffer_name slice_clock_buffer -net_name slice_clock_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "clocked $pin_name from [$net getName] through its own $slice_clock_buffer"
}

# Buffer the small gated nets
buffer_bare_clock_nets [[ord::get_db_block] findNet ck_core] $clock_cells $clock_leaf_buffer $bare_clock_registers
buffer_bare_clock_nets [[ord::get_db_block] findNet ck_cfg] $clock_cells $clock_leaf_buffer $bare_clock_registers
detailed_placement
estimate_parasitics -placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Compare the slices' registers with the top's, by the slice models' clock tree arcs
report_clock_skew
report_clock_skew -include_internal_latency
foreach scene $repair_corners {
  puts [format "cts_tree: ck_core mean arrival at the top's registers at %s %.1f ps" $scene [mean_clock_arrival ck_core $scene]]
  report_clock_latency -clock ck_core -scenes $scene -include_internal_latency -digits 1
}
report_stage_timing cts_tree
report_stage_hold cts_tree

# Repair setup in the functional mode. Sizing down is left out: its first pass shrank some 20,000
# cells off the worst paths and lost 40 ps on the exponent loop that the later passes never regained.
repair_design
repair_timing -setup -setup_margin [stage_margin clock_tree setup] -skip_size_down

# Repair hold in the flow mode, with the delay cells freed. The functional mode's case analysis
# stays in the timer when the constraints are read again, so it is taken off first. The wires are
# estimated again, because the estimate leaves out the nets that case analysis held constant, such
# as the clock gates' test enable, which crosses the die.
unset_case_analysis [get_ports $held_ports]
set sdc_mode $hold_mode
read_constraints $::env(SDC)
estimate_parasitics -placement
repair_design
set hold_cells [read_list $tech_dir/hold_cells.txt]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin [stage_margin clock_tree hold]

# Mend the slew of the new delay cells while they may still be resized, then bar them again
repair_design
set_dont_use [read_list $tech_dir/dont_use.txt]

# Buffer again the ports whose buffers the repairs took out
buffer_logic_ports $port_buffer $held_ports
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_hold cts_flow

# Report in the functional mode
set sdc_mode $setup_mode
read_constraints $::env(SDC)
report_clock_skew
report_stage_timing cts
report_stage_hold cts
report_utilization cts
report_vt_share cts
check_spares $spare_group $spare_tie $spare_groups cts
save_stage cts
