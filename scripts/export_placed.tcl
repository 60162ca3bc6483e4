# Netlist and estimated parasitics of a placed level

source scripts/checks_common.tcl

set tech_dir [env_value TECH_DIR]
set layout [env_value CHECK_LAYOUT]
set netlist [env_value CHECK_NETLIST_OUT]
set spef [env_value CHECK_SPEF_OUT]
set sdc [env_value CHECK_SDC]
set extra_lefs [env_value EXTRA_LEFS ""]
set extra_libs [env_value EXTRA_LIBS ""]
file mkdir [file dirname $netlist] [file dirname $spef]

# Read the libraries, then the database
read_physical $tech_dir $extra_lefs
read_timing $tech_dir ss $extra_libs
read_layout $layout

# Estimate the wires as the placement stage does, with the technology's wire values
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
source $tech_dir/layer_rc.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
puts "export_placed: wrote $netlist and $spef from $layout"
