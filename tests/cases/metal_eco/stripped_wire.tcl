# Bad change: swap the inputs of the first NOR2 gate and strip the wire of a net whose pins stay as
# they are

source [file dirname [info script]]/nor2_swap.tcl
foreach net [$block getNets] {
  if {$net ne $net_a && $net ne $net_b && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
