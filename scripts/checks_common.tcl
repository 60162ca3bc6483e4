# Common steps of the layout checks

# Read an environment variable, which must be set unless a default is given
proc env_value {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "$name is not set"
}

# Read a list file, one entry a line, without blanks and comments
proc read_list_file {path} {
  set channel [open $path]
  set entries {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend entries $line
    }
  }
  close $channel
  return $entries
}

# Stop at a missing input
proc require_files {args} {
  foreach path $args {
    if {![file isfile $path] || [file size $path] == 0} {
      error "missing input $path"
    }
  }
}

# Read the technology, cell and macro LEFs, then those of hardened blocks
proc read_physical {tech_dir {extra_lefs {}}} {
  foreach lef [concat [read_list_file $tech_dir/lefs.txt] $extra_lefs] {
    require_files $lef
    read_lef $lef
  }
}

# Read the Liberty of one corner, then those of hardened blocks
proc read_timing {tech_dir corner {extra_libs {}}} {
  require_files $tech_dir/libs_$corner.txt
  foreach lib [concat [read_list_file $tech_dir/libs_$corner.txt] $extra_libs] {
    require_files $lib
    read_liberty $lib
  }
}

# Read a layout from a database or from a DEF
proc read_layout {path} {
  require_files $path
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$path holds no placed instances"
  }
  return $block
}

# Write the result file that the summary reads: input, figure and verdict lines
proc write_results {path lines} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# Format a time in ps, or a dash for none
proc format_ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format "%.1f" $value]
}

# Return the slack in ps of the worst path through the given pins, or empty when there is none
proc worst_path_slack {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Load a level for timing at one corner and mode: the slice alone, or the top flat with every
# slice netlist linked in and each slice's parasitics read under its instance
proc load_design {level corner mode clocks} {
  set tech_dir [env_value TECH_DIR]
  set slice_netlist [env_value SLICE_NETLIST]
  set slice_spef [string map [list CORNER $corner] [env_value SLICE_SPEF]]
  set files [list $slice_netlist $slice_spef]
  if {$level eq "pku_top"} {
    set top_netlist [env_value TOP_NETLIST]
    set top_spef [string map [list CORNER $corner] [env_value TOP_SPEF]]
    lappend files $top_netlist $top_spef
  }
  require_files {*}$files

  read_timing $tech_dir $corner
  if {$level eq "pku_top"} {
    read_verilog $top_netlist
  }
  read_verilog $slice_netlist
  link_design $level

  # Find the slice instances and check that each holds the slice netlist
  set slices {}
  if {$level eq "pku_top"} {
    foreach cell [get_cells *] {
      if {[get_property $cell ref_name] eq "pku_slice"} {
        if {![get_property $cell is_hierarchical]} {
          error "[get_full_name $cell] is a leaf cell; the slice netlist was not linked into it"
        }
        lappend slices $cell
      }
    }
  }

  # Read the constraints of the mode, with clocks propagated once the level has its tree
  set ::env(SIGNOFF_MODE) $mode
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/$level.sdc

  if {$level eq "pku_top"} {
    read_spef $top_spef
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $slice_spef
    }
  } else {
    read_spef $slice_spef
  }
  set inputs [list "input netlist_$level [lindex $files end-1]" "input spef_$level [lindex $files end]"]
  if {$level eq "pku_top"} {
    lappend inputs "input netlist_pku_slice $slice_netlist" "input spef_pku_slice $slice_spef"
  }
  return [list $slices $inputs]
}

# Count the drivers without parasitics, keeping the list beside the report
proc annotation_counts {path} {
  report_parasitic_annotation -report_unannotated > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  set unannotated 0
  set partial 0
  regexp {Found (\d+) unannotated drivers} $text -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  return [list $unannotated $partial]
}
