# Slice floorplan

source flow/pku_slice/settings.tcl
source flow/common/setup.tcl
source flow/common/pins.tcl

# Read the netlist
read_physical_libraries
read_timing_libraries $corner
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the frozen core, or size a portrait core for the target utilization on the site and track grid
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {$grid_x * round(sqrt($core_area / $aspect) / $grid_x)}]
  set core_height [expr {$grid_y * round($core_area / $core_width / $grid_y)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% of the core" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the banks and staging macros, lowest index first
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master_name instances, found [llength $found]"
  }
  return [lsort -dictionary $found]
}
set banks [macros_of $bank_master]
set stages [macros_of $stage_master]

set bank_width [expr {[[[$block findInst [lindex $banks 0]] getMaster] getWidth] / double($dbu)}]
set stage_width [expr {[[[$block findInst [lindex $stages 0]] getMaster] getWidth] / double($dbu)}]
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set centre [expr {($core_left + $core_right) / 2}]

# Stand the banks on the outer edge, west one mirrored so both pin edges face the logic column
place_macro -macro_name [lindex $banks 0] -orientation MY \
  -location [list $core_left $core_bottom]
place_macro -macro_name [lindex $banks 1] -orientation R0 \
  -location [list [expr {$core_right - $bank_width}] $core_bottom]

# Stack the staging macros in the middle of the column, one facing each lane
set stage_left [expr {$grid_x * round(($centre - $stage_width / 2) / $grid_x)}]
place_macro -macro_name [lindex $stages 0] -orientation R0 \
  -location [list $stage_left $core_bottom]

# Start the upper one on an M4 track, since the macro pins sit on that grid, and clear of the lower
# one by the wide-metal spacing, since both macros block M4 over their whole height
set m4 [[ord::get_db_tech] findLayer M4]
set pitch [expr {[$m4 getPitch] / double($dbu)}]
set lower_box [[$block findInst [lindex $stages 0]] getBBox]
set wide_spacing [expr {[$m4 getSpacing [$lower_box dx] [$lower_box dx]] / double($dbu)}]
set lower_top [expr {[$lower_box yMax] / double($dbu)}]
place_macro -macro_name [lindex $stages 1] -orientation MY \
  -location [list $stage_left [expr {$pitch * ceil(($lower_top + $wide_spacing) / $pitch)}]]

foreach name [concat $banks $stages] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f to %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Check that the lanes beside the staging macros are wide enough for tapped rows
set lane [expr {$stage_left - $macro_halo - ($core_left + $bank_width + $macro_halo)}]
if {$lane < 14.0} {
  error [format "lane between bank and staging macro is %.2f um, under the 14 um that a tapped row needs" $lane]
}
puts [format "lanes beside the staging macros are %.2f um wide" $lane]

# Cut rows at the macro halos and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place every signal pin on the spine edge
set edge_margin 2.0
spread_pins $pin_edge [expr {$core_left + $edge_margin}] [expr {$core_right - $edge_margin}] \
  $pin_layers $pin_groups
check_all_pins_placed

report_utilization floorplan
save_stage floorplan
