# Slice abstract and timing model

source flow/pku_slice/settings.tcl
source flow/common/setup.tcl

set views_dir $level_dir/views
file mkdir $views_dir

# Leave out the input drivers, which the timing model would count into every arc, and keep the
# constraints' own mode, so that the model has the scan arcs too
set ::env(SDC_NO_DRIVERS) 1
unset sdc_mode
set ::clock_tree_built 1

# Time the routed slice at one corner only, since several corners in one session mix their delays
open_stage final
extract_routed views_$corner
set model $views_dir/${design}_[string toupper $corner].lib
write_timing_model -library_name ${design}_$corner $model
puts "wrote $model"

# Write the abstract once, from the slow corner session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "wrote $views_dir/$design.lef"
}
