# the first spare flop kept from change, on which the tree builder would stop
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_sdfhx1_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "case: no spare flop in the database"
}
set flop [$block findInst [lindex [lsort -dictionary $names] 0]]
if {[$flop isDoNotTouch]} {
  error "case: [$flop getName] is already kept from change"
}
$flop setDoNotTouch 1
