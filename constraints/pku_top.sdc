# Top constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "pku_top.sdc: unknown mode $sdc_mode"
}

# Create the core clock
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name ck_core -period $core_period [get_ports ck_core]

# Create the register port clock
set cfg_period 10000
create_clock -name ck_cfg -period $cfg_period [get_ports ck_cfg]

# Add the uncertainty, and propagate the clocks once the tree is built
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, because they have a typical view only
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Fix the test controls in the signed-off modes
if {$sdc_mode eq "func"} {
  # Hold scan and test mode off, as in functional operation
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Hold scan shift and test mode on, as in scan shift
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drive the inputs and load the outputs
# Set SDC_NO_DRIVERS=1 when you write timing views, because the model
# would otherwise count the clock driver into every arc.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival ck_core]
set cfg_outside [at_mean_arrival ck_cfg]

# Constrain the math engine ports on the east edge
set me_budget 350
set me_inputs [get_ports -filter "direction == input" me_*]
set me_outputs [get_ports -filter "direction == output" me_*]
set_input_delay {*}$core_outside -max $me_budget $me_inputs
set_input_delay {*}$core_outside -min 0 $me_inputs
set_output_delay {*}$core_outside -max $me_budget $me_outputs
set_output_delay {*}$core_outside -min 0 $me_outputs

# Constrain the NoC and pointer ports on the west edge
set west_budget 500
set west_inputs [get_ports -filter "direction == input" {noc_* ptr_*}]
set west_outputs [get_ports -filter "direction == output" {noc_* ptr_*}]
set_input_delay {*}$core_outside -max $west_budget $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max $west_budget $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# Constrain the register port on the north edge
set cfg_budget 4000
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Give the scan ports 40% of their clock's period; chain 36 shifts on ck_cfg
set core_scan_budget [expr {0.4 * $core_period}]
set cfg_scan_budget [expr {0.4 * $cfg_period}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in\[$chain\]]
  lappend core_scan_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports scan_in\[36\]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in\[36\]]
set_output_delay {*}$cfg_outside -max $cfg_scan_budget [get_ports scan_out\[36\]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out\[36\]]

# Time the test controls in the flow
# They are static in every mode that is signed off. The flow times them
# from the clock edge, so that the scan and test paths are repaired too.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
}

# Bound the register port crossings
# Every path between the clocks passes a level synchronizer or is held data
# that a synchronized level qualifies. Bound each to one core period, so
# that held data settles before its qualifier, and drop the hold check.
set crossing_bound 1000
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ck_cfg] -to [get_clocks ck_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_cfg]
set_false_path -hold -from [get_clocks ck_cfg] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_cfg]

# The core reset also gates cfg_ack. Give that crossing the same bound up
# to the pin: the timer takes the port's output delay out of a maximum
# delay, so the bound adds it back.
set_max_delay [expr {$crossing_bound + $cfg_budget}] -ignore_clock_latency -from [get_clocks ck_core] -to [get_ports cfg_ack]

# Bound the resets
set core_reset [get_ports rst_core_n]
set cfg_reset [get_ports rst_cfg_n]

# The reset pins are asynchronous: each is asserted into its reset
# synchronizer and, in test mode, passed straight to the logic. Bound every
# path from a pin to one period of its clock and drop the hold check.
set_max_delay $core_period -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset
set_max_delay $cfg_period -ignore_clock_latency -from $cfg_reset
set_false_path -hold -from $cfg_reset

# The gated handshake outputs must be low within 1.0 ns of a reset pin
# falling, as the specification states under "Resets". Each bound adds the
# port's output delay back, as above, so that 1.0 ns holds pin to pin.
set reset_to_output 1000
set_max_delay [expr {$reset_to_output + $me_budget}] -ignore_clock_latency -from $core_reset \
  -to [get_ports {me_pack_ready me_srca_valid me_srcb_valid}]
set_max_delay [expr {$reset_to_output + $west_budget}] -ignore_clock_latency -from $core_reset \
  -to [get_ports {noc_in_ready noc_out_valid ptr_in_op_ready ptr_in_upd_ready ptr_out_valid}]
set_max_delay [expr {$reset_to_output + $cfg_budget}] -ignore_clock_latency -from [list $core_reset $cfg_reset] \
  -to [get_ports cfg_ack]
