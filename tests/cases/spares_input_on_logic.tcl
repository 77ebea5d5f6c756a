# input A of the first spare NAND2 on a net of the logic, as a rewiring that missed one pin would leave it
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_nand2x1_[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "case: no spare NAND2 in the database"
}
set pin [[$block findInst [lindex [lsort -dictionary $names] 0]] findITerm A]

set logic NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(AND|OR|NAND|NOR|AO|OA)} [[[$iterm getInst] getMaster] getName]]} {
      set logic $net
    }
  }
  if {$logic ne "NULL"} {
    break
  }
}
if {$logic eq "NULL"} {
  error "case: no net of the logic found"
}
# the spare and its tie net are kept dont_touch, so the marks are lifted for the change and set again
set tie_net [$pin getNet]
$tie_net setDoNotTouch 0
[$pin getInst] setDoNotTouch 0
$pin disconnect
$pin connect $logic
[$pin getInst] setDoNotTouch 1
$tie_net setDoNotTouch 1
