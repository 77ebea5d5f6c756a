# the first spare NOR2 two rows above its cluster, as a legalizer that took it for a movable cell would leave it
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_nor2x1_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "case: no spare NOR2 in the database"
}
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 2 * $row_height}]
$inst setPlacementStatus $status
if {[lindex [$inst getLocation] 1] != $y + 2 * $row_height} {
  error "case: [$inst getName] was not moved"
}
