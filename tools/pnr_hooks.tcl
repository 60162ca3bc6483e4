# Place-and-route options of laypnr

# Bound the skew and slew of the tree, since laypnr's tree builder spends skew on timing where no
# -max_skew is given. Port registers must stay within 30 ps of the mean arrival.
proc pnr_cts_options {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}

# Hold nets to a range of routing layers. set_routing_layers -clock reaches only the clock nets that
# drive no register or macro clock pin, and set_net_routing takes the leaf nets too.
proc pnr_clock_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets {$net getName}]
}

# Keep the top's repair on the global routes to the cells of failing paths. Its default finish sizes
# every cell of the design together, which lifted the top 28 ps past the stage's margin.
proc pnr_route_repair_options {} {
  return [list -few_cells]
}

# Cure antennas with metal alone in a metal-only change. laypnr's detailed router may otherwise cure
# an antenna violation with a repeater, which would add a cell.
proc pnr_metal_route_options {} {
  return [list -bridge_antennas]
}
