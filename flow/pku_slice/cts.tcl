# Slice clock tree

source flow/pku_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/spares.tcl
source flow/common/clock.tcl
source flow/common/pins.tcl

set sdc_mode $repair_mode
open_stage place $repair_corners

# Buffer the ports that meet logic
buffer_logic_ports $port_buffer $held_ports
detailed_placement
estimate_parasitics -placement

# Time the tree on M5 wires, which have under half the resistance of the platform's clock estimate
set_wire_rc -clock -layer $clock_wire_layer

# Take the macros off ck_core, since the builder would put them on a tree of their own
set clock_cells [read_list $tech_dir/clock_cells.txt]
set macro_clocks [detach_macro_clocks]

clock_tree_synthesis -buf_list $clock_cells {*}[tool_options cts]
report_cts

# Hang the macros on the register tree and buffer the small gated nets
hang_macro_clocks $macro_clocks $clock_cells $macro_clock_buffer
buffer_bare_clock_nets [[ord::get_db_block] findNet ck_core] $clock_cells $clock_leaf_buffer $bare_clock_registers
detailed_placement
estimate_parasitics -placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_clock_skew
report_stage_timing cts_tree
report_stage_hold cts_tree

# Repair setup, then hold with the delay cells freed
repair_design
repair_timing -setup -setup_margin [stage_margin clock_tree setup]
set hold_cells [read_list $tech_dir/hold_cells.txt]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin [stage_margin clock_tree hold]

# Mend the slew of the new delay cells while they may still be resized, then bar them again
repair_design
set_dont_use [read_list $tech_dir/dont_use.txt]
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_skew
report_stage_timing cts
report_stage_hold cts
report_utilization cts
report_vt_share cts
check_spares $spare_group $spare_tie $spare_groups cts
save_stage cts
