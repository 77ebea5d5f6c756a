source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route $timing_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers

# Each corner reads the extracted parasitics itself. Extraction into a
# session with several corners loaded leaves the fast one off.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

proc limit_misses {} {
  tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all -line {\(VIOLATED\)} $limits]
}

# routed transition
extract_routed $out/route_eco_before.spef
report_check_types -max_slew -max_capacitance -violators > $out/route_eco_before.rpt
set misses [limit_misses]
puts "route_eco: $misses pins over their transition or load limit on the routed layout"

set start {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [[$inst getMaster] getName]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set added 0
set resized 0
set rerouted 0

if {$misses > 0} {
  # Only new and resized cells may move, so that the rest of the routing stands.
  remove_fillers
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $route_eco_slew_margin
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
    } elseif {[[$inst getMaster] getName] ne [dict get $start $name]} {
      incr resized
    } else {
      continue
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  detailed_placement
  dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
  dict for {name _} $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} {
    error "route_eco: illegal placement: $message"
  }
  file delete $out/route_eco_drc.rpt
  detailed_route -output_drc $out/route_eco_drc.rpt -verbose 1
  set violations 0
  if {[file exists $out/route_eco_drc.rpt]} {
    set report [open $out/route_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "route_eco: $violations routing violations after detailed routing"
  if {$violations > 0} {
    error "route_eco: the routed repair left $violations routing violations"
  }
  global_connect
  extract_routed $out/route_eco_after.spef
  set misses [limit_misses]
}

puts [format "route_eco: %d cells added, %d resized, %d nets routed again, %d pins over their limit after the repair" \
  $added $resized $rerouted $misses]
report_check_types -max_slew -max_capacitance -violators > $out/route_eco_after.rpt
report_stage_timing route_eco
save_stage route_eco
