# Margin table

# Return the table as a dictionary of stage to setup and hold margin, and stop on a stage that is
# missing or a figure that is neither a number nor a dash
proc read_margins {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set margins [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "$path: expected a stage, a setup and a hold margin in '$line'"
    }
    lassign $line stage setup hold
    foreach value [list $setup $hold] {
      if {$value ne "-" && ![string is double -strict $value]} {
        error "$path: '$value' of stage $stage is not a margin in ps"
      }
    }
    dict set margins $stage [dict create setup $setup hold $hold]
  }
  foreach stage {placement clock_tree global_route eco} {
    if {![dict exists $margins $stage]} {
      error "$path gives no margins for $stage"
    }
  }
  return $margins
}

# Return one margin of one stage, in ps, or a dash where the stage does not repair. The table is
# read from the technology setup at the first call, so that the stages before placement run
# without it.
proc stage_margin {stage check} {
  if {![info exists ::margins]} {
    set ::margins [read_margins $::tech_dir/margins.txt]
  }
  return [dict get $::margins $stage $check]
}
