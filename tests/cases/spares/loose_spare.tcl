# one spare cell left free to move
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    break
  }
}
