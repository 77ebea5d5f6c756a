source [file join [file dirname [info script]] common.tcl]

foreach file [lef_files] {
  read_lef $file
}
read_def $::env(HELD_DEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}
puts "held_route: $routed nets to route, every other net held as special wiring"

# A metal stepping leaves M6 and M7 as they are, so new wiring stays on M2 to M5.
set_routing_layers -signal M2-M5 -clock M2-M5

# global route
global_route -verbose

# detailed route
set drc_report $out/held_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "held_route: $violations routing violations after detailed routing"
if {$violations > 0} {
  error "held_route: $violations routing violations, see $drc_report"
}

write_def $::env(HELD_ROUTED_DEF)
