# Slice scan flops

source flow/pku_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl

open_stage pdn

# Swap the flops and join the new cells to the supplies
swap_scan_flops scan_en
global_connect

save_stage scan
