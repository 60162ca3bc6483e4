# Swap the inputs of the first NOR2 gate, which keeps its function

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "NOR2x1_ASAP7_75t_R"} {
    break
  }
}
set a [$inst findITerm A]
set b [$inst findITerm B]
set net_a [$a getNet]
set net_b [$b getNet]
$a disconnect
$b disconnect
$a connect $net_b
$b connect $net_a
