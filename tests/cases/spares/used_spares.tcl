# a change that takes three spares: the inverter of cluster 0 drives a NAND2
# input of the cluster, whose output stays open, and the D pin of its first
# flip-flop; the inverter's own input stays on its tie
set block [ord::get_db_block]
set inverter [$block findInst spare_0_inv_1]
set nand [$block findInst spare_0_nand2_1]
set flop [$block findInst spare_0_sdfh_1]
foreach iterm [list [$nand findITerm A] [$flop findITerm D]] {
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
}
set net [odb::dbNet_create $block spare_case_inverted]
foreach iterm [list [$inverter findITerm Y] [$nand findITerm A] [$flop findITerm D]] {
  $iterm connect $net
}
