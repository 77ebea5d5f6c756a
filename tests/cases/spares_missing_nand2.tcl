# the first spare NAND2 taken out, as a cleanup that removed an unloaded gate would leave it
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_nand2x1_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "case: no spare NAND2 in the database"
}
# The spare and its tie net are kept dont_touch, which the database honours,
# so the net's mark is lifted for the change and set again.
set inst [$block findInst [lindex [lsort -dictionary $names] 0]]
set tie_net [[$inst findITerm A] getNet]
$tie_net setDoNotTouch 0
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$tie_net setDoNotTouch 1
