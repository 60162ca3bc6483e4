# Slice placement

source flow/pku_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

open_stage scan

# Place for timing with ideal clocks. Keep the placer off the scan enable, which gets a tree of
# its own once the flops are placed.
set enable_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $enable_net
global_placement -timing_driven -density $place_density
unset_dont_touch $enable_net

# Add the spare cells before the chains are stitched, so that their flops join the chains
place_spare_groups $spare_group $spare_tie $spare_anchors $spare_spread ck_core scan_en

# Stitch the chains by location and buffer the scan enable
stitch_chains $scan_chains $sync_first_stage $scan_inverter $scan_buffer
build_enable_tree scan_en $enable_buffer $enable_fanout
global_connect

# Repair slew, load and fanout, then setup with ideal clocks, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [stage_margin placement setup]
detailed_placement
check_placement
check_spares $spare_group $spare_tie $spare_groups place
estimate_parasitics -placement

report_stage_timing place
report_utilization place
report_vt_share place
save_stage place
