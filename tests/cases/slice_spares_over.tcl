# Slice settings with three times the planned spare groups

source flow/pku_slice/settings.tcl
set spare_groups 33
