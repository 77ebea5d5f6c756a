# the first spare flop clocked from a clock gate's output, as a tree that took it for a gated sink would leave it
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

set gated NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
if {$gated eq "NULL"} {
  error "case: no clock gate with an output net"
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated
