# Cell mix, utilization and channel check

source scripts/checks_common.tcl

set rule [env_value CHECK_RULE]
set level [env_value CHECK_LEVEL]
set layout [env_value CHECK_LAYOUT]
set results_file [env_value CHECK_RESULTS]
set extra_lefs [env_value EXTRA_LEFS ""]
set check check_$rule
set results [list "input level $level" "input layout_$level $layout"]

# Stop with a failed verdict, for inputs that cannot be read or measured
proc give_up {message} {
  puts "$::check: $::level could not run: $message"
  lappend ::results "verdict fail could not run: $message"
  write_results $::results_file $::results
  exit 1
}

if {[catch {
  read_physical [env_value TECH_DIR] $extra_lefs
  set block [read_layout $layout]
} message]} {
  give_up $message
}
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Share of SLVT among the standard cells, taps, fillers and decaps left out as the flow counts them
proc check_slvt {} {
  set limit [env_value SLVT_LIMIT 35]
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$total == 0} {
    give_up "no standard cells in $::layout"
  }
  set share [expr {100.0 * $slvt / $total}]
  lappend ::results "figure cells $total" "figure slvt_cells $slvt" [format "figure slvt_share_pct %.1f" $share] \
    "figure limit_pct $limit"
  set ok [expr {$share <= $limit}]
  lappend ::results [format "verdict %s %.1f%% of %d cells are SLVT, limit %s%%" \
    [expr {$ok ? "pass" : "fail"}] $share $total $limit]
}

# Utilization of the slice. The outline was sized from the synthesized cells and macros at the
# target, so the floorplan's figure without taps is judged, within what rounding the core to the
# site and row grid allows. Other stages are reported with taps, as the flow counts them.
proc check_utilization {} {
  set target [env_value UTILIZATION_TARGET 54]
  set stage [env_value CHECK_STAGE]
  set settings [env_value CHECK_SETTINGS flow/$::level/settings.tcl]
  lappend ::results "input stage_$stage $::layout" "input settings $settings"
  source $settings

  # Sum cells, taps and macros, fillers and decaps left out
  set cells 0.0
  set taps 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[regexp {^TAPCELL} [$master getName]]} {
      set taps [expr {$taps + [area_of $master]}]
    } else {
      set cells [expr {$cells + [area_of $master]}]
    }
  }
  # Add the planned spare cells, which the placement adds after the floorplan
  set spares 0.0
  if {$stage eq "floorplan" && [info exists spare_groups]} {
    set db [ord::get_db]
    set spares [area_of [$db findMaster $spare_tie]]
    foreach {role master_name count} $spare_group {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        give_up "spare master $master_name is not in the libraries"
      }
      set spares [expr {$spares + $count * [area_of $master]}]
    }
    set spares [expr {$spares * $spare_groups}]
    set cells [expr {$cells + $spares}]
    lappend ::results [format "figure spare_um2 %.1f" $spares]
  }

  set core [$::block getCoreArea]
  set width [expr {double([$core dx]) / $::dbu}]
  set height [expr {double([$core dy]) / $::dbu}]
  set core_area [expr {$width * $height}]
  if {$core_area <= 0 || $cells <= 0} {
    give_up "no core or no cells in $::layout"
  }
  set with_taps [expr {100.0 * ($cells + $taps) / $core_area}]
  set without_taps [expr {100.0 * $cells / $core_area}]
  lappend ::results [format "figure %s_pct %.2f" $stage $with_taps] \
    [format "figure %s_core_um %.3fx%.3f" $stage $width $height]
  if {$stage ne "floorplan"} {
    lappend ::results [format "verdict pass %s at %.2f%%, reported only" $stage $with_taps]
    return
  }

  # Bound the sizing figure by half a grid step on each side of the core
  set low [expr {100.0 * $cells / (($width + $grid_x / 2) * ($height + $grid_y / 2))}]
  set high [expr {100.0 * $cells / (($width - $grid_x / 2) * ($height - $grid_y / 2))}]
  lappend ::results [format "figure sizing_pct %.2f" $without_taps] [format "figure sized_um2 %.1f" $cells] \
    [format "figure grid_low_pct %.2f" $low] [format "figure grid_high_pct %.2f" $high] "figure target_pct $target"
  set ok [expr {$target >= $low && $target <= $high && $without_taps <= $target}]
  lappend ::results [format "verdict %s sized at %.2f%% with %.1f um2 of spare cells; the grid allows %.2f%% to %.2f%%, target %s%% at most" \
    [expr {$ok ? "pass" : "fail"}] $without_taps $spares $low $high $target]
}

# Channels between the slices of each row
proc check_channels {} {
  set limit [env_value CHANNEL_LIMIT 12]
  set master_name [env_value CHECK_BLOCK pku_slice]
  set expected [env_value CHECK_SLICES 8]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
  if {[llength $boxes] != $expected} {
    give_up "found [llength $boxes] $master_name instances, expected $expected"
  }

  # Group the slices into rows by their lower edge, then measure each gap in a row
  set rows [dict create]
  foreach box $boxes {
    dict lappend rows [lindex $box 1] $box
  }
  set widths {}
  set wide {}
  set overlapping {}
  set lines {}
  dict for {bottom members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [lindex $members [expr {$index - 1}]] x0 y0 x1 y1 left
      lassign [lindex $members $index] u0 v0 u1 v1 right
      set gap [expr {double($u0 - $x1) / $::dbu}]

      # Count the cells that stand in the channel, taps apart and fillers left out
      set cells 0
      set taps 0
      foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        set name [[$inst getMaster] getName]
        if {[$box xMin] < $x1 || [$box xMax] > $u0 || [$box yMax] <= $y0 || [$box yMin] >= $y1
            || [regexp {^(FILLER|DECAP)} $name]} {
          continue
        }
        if {[string match TAPCELL* $name]} {
          incr taps
        } else {
          incr cells
        }
      }
      lappend widths $gap
      lappend lines [format "channel %s to %s: %.3f um, %d cells and %d taps" $left $right $gap $cells $taps]
      if {$gap < 0} {
        lappend overlapping "$left $right"
      } elseif {$gap > $limit} {
        lappend wide [format "%s to %s %.3f um" $left $right $gap]
      }
    }
  }
  set row_counts [lmap {bottom members} $rows {llength $members}]
  lappend ::results "figure rows [dict size $rows]" "figure slices_per_row [join $row_counts /]" \
    [format "figure widest_um %.3f" [tcl::mathfunc::max {*}$widths]] \
    [format "figure narrowest_um %.3f" [tcl::mathfunc::min {*}$widths]] "figure limit_um $limit"
  foreach line $lines {
    lappend ::results "note $line"
  }
  set problems {}
  if {[dict size $rows] != 2} {
    lappend problems "slices stand in [dict size $rows] rows, not 2"
  }
  if {[llength $overlapping]} {
    lappend problems "overlapping slices [join $overlapping {, }]"
  }
  if {[llength $wide]} {
    lappend problems "channels over $limit um: [join $wide {, }]"
  }
  if {[llength $problems]} {
    lappend ::results "verdict fail [join $problems {; }]"
  } else {
    lappend ::results [format "verdict pass widest channel %.3f um, limit %s um" [tcl::mathfunc::max {*}$widths] $limit]
  }
}

if {$rule ni {slvt utilization channels}} {
  give_up "unknown rule $rule"
}
if {[catch {check_$rule} message]} {
  give_up $message
}
write_results $results_file $results
foreach line $results {
  if {[regexp {^(figure|verdict|note) } $line]} {
    puts "$check: $level $line"
  }
}
exit [string match "verdict fail*" [lindex $results end]]
