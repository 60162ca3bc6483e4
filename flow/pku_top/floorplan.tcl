# Top floorplan

source flow/pku_top/settings.tcl
source flow/common/setup.tcl
source flow/common/pins.tcl

# Read the netlist with the slice abstract
read_physical_libraries
read_timing_libraries $corner
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_lib_master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice_lib_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_lib_master getHeight] / double($dbu)}]

# Derive the die from the slice outline, channels, spine and strips
set west [expr {$grid_x * round($west_strip / $grid_x)}]
set pitch_x [expr {$slice_width + $channel}]
set row_width [expr {$slice_columns * $slice_width + ($slice_columns - 1) * $channel}]
set die_width [expr {$grid_x * ceil(($west + $row_width + $east_strip) / $grid_x)}]
set die_height [expr {$grid_y * ceil((2 * $slice_height + $spine + 2 * $core_margin) / $grid_y)}]
puts [format "slice %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the slices in two rows of four, the upper row mirrored so every spine edge faces the spine
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 2 * $slice_columns} {
  error "expected [expr {2 * $slice_columns}] slices, found [llength $slices]"
}
set index 0
foreach name $slices {
  set column [expr {$index % $slice_columns}]
  set x [expr {$grid_x * round(($west + $column * $pitch_x) / $grid_x)}]
  if {$index < $slice_columns} {
    place_macro -macro_name $name -orientation R0 -location [list $x $core_margin]
  } else {
    place_macro -macro_name $name -orientation MX \
      -location [list $x [expr {$die_height - $core_margin - $slice_height}]]
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr index
}

# Keep cells and routing below M5 out of the monitor corner
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

# Start the rows beside the keep-out east of it, since the taps and rails follow the rows
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 * $dbu || [$box yMin] >= $keep_y1 * $dbu || [$box xMin] >= $keep_x1 * $dbu} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {$site_width * int(ceil(($keep_x1 * $dbu - [$box xMin]) / double($site_width)))}]
  set name [$row getName]
  set origin_x [expr {[$box xMin] + $start}]
  set origin_y [$box yMin]
  set sites [expr {[$row getSiteCount] - $start / $site_width}]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  incr cut
}
puts "cut $cut rows at the keep-out"

# Cut rows at the slices, then place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Place the math engine pins over the whole east edge and the NoC and pointer pins at the spine
set low_edge [expr {$core_margin + 1.0}]
set high_edge [expr {$die_height - $core_margin - 1.0}]
spread_pins right $low_edge $high_edge $east_layers $east_groups
set spine_margin 20.0
spread_pins left [expr {$slice_height - $spine_margin}] [expr {$die_height - $slice_height + $spine_margin}] \
  $west_layers $west_groups

# Put the register port pins over the west strip, and the core clock, reset, test and scan pins over
# the middle channel, which leads them straight down to the centre of the spine
spread_pins top $low_edge [expr {$west - 1.0}] $north_layers $north_west_groups
set middle_channel [expr {$west + ($slice_columns / 2) * $pitch_x - $channel}]
spread_pins top [expr {$middle_channel + 0.5}] [expr {$middle_channel + $channel - 0.5}] \
  $north_layers $north_middle_groups
check_all_pins_placed

report_utilization floorplan
save_stage floorplan
