# Top port reference in flat sessions

# Let the constraints pick the register nearest the mean clock arrival among the top's own
# registers. The top's sign-off times it with the slice's model in place, which hides the
# slices' registers, so a flat session that counted them would judge the port budgets from
# another register.
rename all_registers ::port_reference_all_registers
set ::port_reference_top_only 0
proc all_registers {args} {
  set found [::port_reference_all_registers {*}$args]
  if {!$::port_reference_top_only} {
    return $found
  }
  set kept {}
  foreach object $found {
    if {![string match g_slice* [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}

# Read the top flat, as load_design does, with the port reference taken from the top's registers
proc load_flat_top {corner mode clocks} {
  set ::port_reference_top_only 1
  set status [catch {load_design pku_top $corner $mode $clocks} loaded]
  set ::port_reference_top_only 0
  if {$status} {
    error $loaded
  }
  return $loaded
}
