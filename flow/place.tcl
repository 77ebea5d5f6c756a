source [file join [file dirname [info script]] common.tcl]
load_stage power
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# The tree clocks each macro ahead of its flops, which the writes into the
# macro lose. Placement times that lead as setup uncertainty at the macro's
# clock pins, which takes the place of the clock's own uncertainty there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] .] 0]
  foreach {pattern uncertainty} $place_macro_setup_uncertainty {
    if {[string match $pattern $wrapper]} {
      set_clock_uncertainty -setup $uncertainty [get_pins [$inst getName]/*clk]
      break
    }
  }
}
if {$place_max_transition ne ""} {
  set_max_transition $place_max_transition [current_design]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# global placement
foreach {option value} $optimization_options {
  set_opt_config $option $value
}
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# spare cells, before the chains so that their flops are stitched too
if {[llength $spare_tiles] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
}

# scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
write_verilog $out/scan.v

# Every port that switches gets a buffer of its own, which sign-off asks for
# and which repair does not add where a port meets one gate. Setup repair
# took one of them out again, so they are kept from it.
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers"

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup {*}$place_repair_options
detailed_placement
optimize_mirroring
global_connect

if {[catch {check_placement -verbose} message]} {
  error "place: illegal placement: $message"
}

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/place_hold.rpt
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

tee -variable route_log -quiet [list global_route -allow_congestion -verbose -congestion_report_file $out/place_congestion.rpt]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> resource demand usage horizontal vertical overflow]} {
  error "place: no congestion report from the global route"
}
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS, ideal clocks)" $setup_wns $setup_tns $hold_wns]
puts [format "place: %d cells, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "place: global route estimate %s%% of tracks used, overflow %d (%d horizontal, %d vertical)" $usage $overflow $horizontal $vertical]

write_verilog $out/place.v
save_stage place
