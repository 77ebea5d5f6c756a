# the first spare flop taken out of its chain by joining its neighbours, as a restitch that skipped it would leave it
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
set scan_in [[$flop findITerm SI] getNet]
set scan_out [[$flop findITerm QN] getNet]
if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
  error "case: [$flop getName] is not stitched"
}
set moved 0
foreach iterm [$scan_out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $scan_in
    incr moved
  }
}
foreach bterm [$scan_out getBTerms] {
  $bterm disconnect
  $bterm connect $scan_in
  incr moved
}
[$flop findITerm SI] disconnect
if {$moved == 0} {
  error "case: [$flop getName] drives no chain"
}
