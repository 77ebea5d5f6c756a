source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage cts $timing_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
foreach {option value} $optimization_options {
  set_opt_config $option $value
}
set_routing_layers -signal $route_layers -clock $route_layers

# The nets that a planned metal stepping rewires stay under its frozen layers.
if {[info exists stepping_pins]} {
  set stepping_nets {}
  foreach {name pin} $stepping_pins {
    lappend stepping_nets [[[[$block findInst $name] findITerm $pin] getNet] getName]
  }
  keep_nets_on_layers $stepping_layers $stepping_nets
  puts "route: [llength $stepping_nets] nets of a stepping's change points kept on $stepping_layers"
}

# global route
# Without -allow_congestion the router stops on overflow, and the stage with it.
tee -variable route_log -quiet [list global_route -verbose -congestion_report_file $out/route_congestion.rpt]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> resource demand usage horizontal vertical overflow]} {
  error "route: no congestion report from the global route"
}
puts [format "route: global route uses %s%% of tracks, overflow %d (%d horizontal, %d vertical)" $usage $overflow $horizontal $vertical]
estimate_parasitics -global_routing
report_stage_timing global_route

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin {*}$route_repair_options
set cells_setup [cell_inventory]
repair_timing -hold -hold_margin $route_hold_margin
report_added_cells route "hold repair" $cells_setup [cell_inventory]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing repaired
write_guides $out/route.guide

# fill
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  error "route: illegal placement: $message"
}

# detailed route
file delete $out/route_drc.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set report [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "route: $violations routing violations after detailed routing"

# ASAP7's technology LEF has no antenna rules, so this finds nothing by
# construction and is kept to show that.
set antennas [check_antennas -report_file $out/route_antenna.rpt]
puts "route: $antennas antenna violations"

global_connect
save_stage route
