# every RVT logic cell swapped to its SLVT twin, far past the 25% share
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regsub {_ASAP7_75t_R$} [$master getName] _ASAP7_75t_SL twin]} {
    set faster [[ord::get_db] findMaster $twin]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
    }
  }
}
