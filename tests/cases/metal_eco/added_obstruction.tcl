# Bad change: swap the inputs of the first NOR2 gate and cover the gate with an obstruction on M1

source [file dirname [info script]]/nor2_swap.tcl
set box [$inst getBBox]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] \
  [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]
