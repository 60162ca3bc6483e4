# Mutant netlist for an equivalence proof

if {[llength $argv] < 5} {
  puts stderr "usage: gatesyn tools/mutant_synth.tcl TOP OUT_DIR LIBERTY_LIST BLACKBOXES SOURCES.."
  exit 2
}
set sources [lassign $argv top out_dir liberty_list blackboxes]
file mkdir $out_dir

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

set_thread_count 3
read_liberty [read_list $liberty_list]

# Read the sources, each named module a black box
set box_options {}
foreach box [split $blackboxes ,] {
  if {$box ne ""} {
    lappend box_options -blackbox $box
  }
}
read_rtl -top $top {*}$box_options $sources

# Keep every register under its name and polarity to pair with the reference
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

puts "mutant_synth: synthesizing $top"
synthesize -stages $out_dir/stages
write_netlist $out_dir/mutant.v
puts "mutant_synth: wrote $out_dir/mutant.v"
