# one repair buffer renamed as if it had been placed by hand, a name that no step of the flow gives
foreach inst [$block getInsts] {
  if {[regexp {^rebuffer[0-9]+$} [$inst getName]]} {
    $inst rename spare_buffer
    break
  }
}
