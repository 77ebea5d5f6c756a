# the first spare inverter driving a buffer, as a rewiring that used it would leave it
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_invx1_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "case: no spare inverter in the database"
}
set spare [$block findInst [lindex [lsort -dictionary $names] 0]]
if {[[$spare findITerm Y] getNet] ne "NULL"} {
  error "case: [$spare getName] already drives a net"
}
# the spare is kept dont_touch, so the mark is lifted for the change and set again
set net [odb::dbNet_create $block case_load]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_load_buffer]
[$load findITerm A] connect $net
$load setLocation {*}[$spare getLocation]
$load setPlacementStatus PLACED
