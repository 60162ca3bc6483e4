# Bad bases of the metal-only stage, made from a good one: a net with a loose stub of M3 (open), or a
# routing blockage on M2 to M6 over a 4 um square at the core's centre (short)

source flow/$::env(LEVEL)/settings.tcl
source flow/common/setup.tcl
read_physical_libraries
read_db $::env(GOOD_BASE)
set block [ord::get_db_block]

# Add a loose piece of M3 to the wire of the first signal net that has one, 0.5 um below the wire
if {$::env(BAD_BASE) eq "open"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      break
    }
  }
  set box [[$net getWire] getBBox]
  set x [expr {[$box xMin] + 36 * (([$box xMin] - 9) / 36) - [$box xMin] + 9}]
  set y [expr {[$box yMin] - 500}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint $x [expr {$y - 200}]
  $encoder end
  puts "bad base: net [$net getName] has a loose piece of M3 at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Block the signal layers over the core's centre
if {$::env(BAD_BASE) eq "short"} {
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {$x - 2000}] [expr {$y - 2000}] [expr {$x + 2000}] [expr {$y + 2000}]
  }
  puts "bad base: signal layers blocked around ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}
write_db $::env(BAD_BASE_DIR)/$::env(LEVEL)/final.odb
