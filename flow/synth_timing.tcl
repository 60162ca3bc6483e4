# Timing of a synthesized level

foreach name {LEVEL TECH_DIR NETLISTS REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "synth_timing: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set report $::env(REPORT)

proc read_list {path} {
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

# Read the slow corner and the netlists. The top reads the slice netlist
# too, so that paths across the boundary are timed flat. Wires have no
# load before placement.
foreach lib [read_list $::env(TECH_DIR)/libs_ss.txt] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
read_sdc constraints/$level.sdc

# Report the worst setup paths and the totals
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 > $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
puts [format "synth_timing: %s setup wns %.1f ps, tns %.1f ps (%s)" $level \
  [worst_slack -max] [total_negative_slack -max] $report]
