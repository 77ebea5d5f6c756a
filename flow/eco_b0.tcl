source [file join [file dirname [info script]] common.tcl]
set ::BPU_VARIANT $eco_variant
set ::clock_tree_built 1

# A bad input from tests/cases changes the settings here.
if {[info exists ::env(B0_CASE)] && $::env(B0_CASE) ne ""} {
  puts "case: $::env(B0_CASE)"
  source $::env(B0_CASE)
}

# Nets over the B0 transition limit and hold ends that miss with the B0
# uncertainty, both as the constraints of the variant set them.
proc report_headroom {tag} {
  global timing_corners
  tee -variable limits -quiet {report_check_types -max_slew -violators}
  set slow_nets {}
  foreach {line name} [regexp -all -inline -line {^[ \t]*(\S+)[ \t].*\(VIOLATED\)} $limits] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      set net [get_ports -quiet $name]
    }
    dict set slow_nets [get_full_name $net] 1
  }
  set short_ends {}
  foreach corner $timing_corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      dict set short_ends [get_full_name [get_property $path endpoint]] 1
    }
  }
  puts [format "b0: %s, %d nets over the transition limit, %d hold ends short" \
    $tag [dict size $slow_nets] [dict size $short_ends]]
  report_stage_timing "b0: $tag"
}

# Port budgets follow the clock arrival, so the constraints are read again
# once the parasitics are in.
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# A0 layout with the B0 constraints
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(B0_START)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers
extract_and_time $out/a0.spef
report_headroom before

# freeze the A0 placement
remove_fillers
set start {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set instances [dict size [cell_inventory]]

# repair with buffers and sizes only
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# A resized cell may be wider than its old site, so it is the one start
# cell that legalization may move.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
    lappend resized $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

set moved {}
set removed 0
dict for {name place} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getOrigin] ne [lrange $place 1 2]} {
    lappend moved $inst
  }
}
set changed [expr {[llength $added] + [llength $resized]}]
puts [format "b0: %d cells added, %d resized, %d moved, %d removed, of %d instances (%.2f%% changed, %.2f%% moved)" \
  [llength $added] [llength $resized] [llength $moved] $removed $instances \
  [expr {100.0 * $changed / $instances}] [expr {100.0 * [llength $moved] / $instances}]]
if {$changed > $eco_change_budget / 100 * $instances || [llength $moved] > $eco_move_budget / 100 * $instances} {
  error "b0: the change is over the budget of $eco_change_budget% changed and $eco_move_budget% moved"
}
if {$removed > 0} {
  error "b0: $removed cells of the A0 layout were removed"
}

# reroute the touched nets
set touched {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "b0: [dict size $touched] nets rerouted"
global_route -end_incremental

# fill
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  error "b0: illegal placement: $message"
}

# detailed route
file delete $out/eco_drc.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $out/eco_drc.rpt]} {
  set report [open $out/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "b0: $violations routing violations after detailed routing"

# The layout is written before extraction, which drops the router's patches.
global_connect
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# extracted timing
extract_and_time $out/final.spef
report_headroom after
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} > $out/final_setup.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $out/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
