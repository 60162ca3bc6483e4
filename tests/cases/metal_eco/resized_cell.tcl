# Bad change: size the first INVx1 inverter up to INVx2

set larger [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    $inst swapMaster $larger
    break
  }
}
