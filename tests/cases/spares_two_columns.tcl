# every cluster of tile columns 1 and 2 taken out, the flops' neighbours joined
# so that the chains stay whole, as a plan that skipped two columns would leave it
set removed 0

# the cells and tie nets are kept dont_touch, which the database honours
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp {^spare_[12]_[0-9]+_tie_low$} [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([12])_[0-9]+_} [$inst getName]]} {
    continue
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
    foreach bterm [$scan_out getBTerms] {
      $bterm disconnect
      $bterm connect $scan_in
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
if {$removed == 0} {
  error "case: no spare in tile columns 1 and 2"
}
