source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings c0 eco.tcl]
set ::BPU_VARIANT $c0_variant
set ::clock_tree_built 1

if {[info exists ::env(C0_CASE)] && $::env(C0_CASE) ne ""} {
  puts "case: $::env(C0_CASE)"
  source $::env(C0_CASE)
}

proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# B0 layout with B0 constraints
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(C0_START)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock $route_layers
foreach corner $timing_corners {
  read_spef -corner $corner $::env(C0_START_SPEF)
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage_timing "c0: B0"

# freeze the B0 placement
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
global_route -start_incremental

# patch references: {old INSTANCE PIN} is the net that a cell of the start
# layout drives, {port NAME} a port's net, {new CELL PIN} a net of the patch
set touched {}
set patch_cells {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# the database keeps bus bits of instance names escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    old {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "c0: $name of the patch is not in the start layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    new {
      set net_name [regsub -all {[^A-Za-z0-9_]+} "c0_net_${name}_$pin" _]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
    }
  }
  if {$net eq "NULL"} {
    error "c0: no net for $reference"
  }
  return $net
}

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list old [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

proc connect_cell {inst connections} {
  foreach {pin reference} $connections {
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [reference_net [list new [$inst getName] [[$iterm getMTerm] getName]]]
      $iterm connect $net
      touch $net
    }
  }
}

proc patch_cell {name master connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  connect_cell $inst $connections
  lappend ::patch_cells $inst
}

proc patch_state {name master connections} {
  regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $master -> plain flavour
  set twin [dict get $::scan_flop_map $plain]_ASAP7_75t_$flavour
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $twin] $name]
  connect_cell $inst $connections
  set ::new_flop $inst
  lappend ::patch_cells $inst
}

proc patch_rewire {name pin expected reference} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "c0: $name of the patch is not in the start layout"
  }
  set chosen [$inst findITerm $pin]
  if {[net_source [$chosen getNet]] ne $expected} {
    error "c0: $name/$pin sees [net_source [$chosen getNet]], not [join $expected]"
  }
  set old_net [$chosen getNet]
  touch $old_net
  $chosen disconnect
  set net [reference_net $reference]
  $chosen connect $net
  touch $net
  lappend ::loose_nets $old_net
}

proc patch_remove {name} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "c0: $name of the patch is not in the start layout"
  }
  lappend ::removed_names $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      lappend ::loose_nets $net
    }
  }
  odb::dbInst_destroy $inst
}

set loose_nets {}
set removed_names {}
set new_flop NULL
source $::env(C0_PATCH)
if {$new_flop eq "NULL"} {
  error "c0: the patch has no register"
}

# buffers left without load are swept with the gates that they served
set swept 0
while {[llength $loose_nets] > 0} {
  set next {}
  foreach net [lsort -unique $loose_nets] {
    if {[$block findNet [$net getName]] eq "NULL"} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DLL|fakeregfile)} $master]} {
        error "c0: [$inst getName] ($master) lost its load"
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
          touch $input
          lappend next $input
        }
      }
      lappend removed_names [$inst getName]
      odb::dbInst_destroy $inst
      incr swept
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  set loose_nets $next
}
puts "c0: patch of [llength $patch_cells] cells, [llength $removed_names] cells removed ($swept swept)"

# A patch over the budget stops before anything is routed.
proc check_budget {changed moved} {
  global c0_change_budget instances
  if {$changed > $c0_change_budget / 100 * $instances || $moved > 0} {
    error "c0: the change is over the budget of $c0_change_budget% changed and none moved"
  }
}
check_budget [expr {[llength $patch_cells] + [llength $removed_names]}] 0

# The new register is clocked by the leaf that clocks CTRL.
set ctrl {}
foreach inst [$block getInsts] {
  if {[string match {u_registers.ctrl*} [$inst getName]]} {
    lappend ctrl [$inst getName]
  }
}
set ctrl [lindex [lsort $ctrl] 0]
set clock_net [[[$block findInst $ctrl] findITerm CLK] getNet]
[$new_flop findITerm CLK] connect $clock_net
touch $clock_net
puts "c0: [$new_flop getName] clocked from [$clock_net getName], as $ctrl"

# place the patch beside the cells that it connects
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $patch_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getName] eq [$clock_net getName] || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ([lsearch -exact $patch_cells $peer] >= 0 && ![dict exists $placed [$peer getName]])} {
          continue
        }
        lassign [centre $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0 && $pass < 5} {
      continue
    }
    if {[llength $xs] == 0} {
      error "c0: [$inst getName] has no placed neighbour"
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
detailed_placement

# A patch input on a net with a buffer tree below it takes the tree's net
# nearest to the cell, as the start layout's own loads do.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}
set moved_inputs 0
foreach inst $patch_cells {
  lassign [centre $inst] cx cy
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set nearest $net
    set best -1
    foreach candidate [tree_nets $net] {
      foreach other [$candidate getITerms] {
        if {[$other isOutputSignal]} {
          lassign [centre [$other getInst]] x y
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $candidate
          }
        }
      }
    }
    if {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      touch $nearest
      incr moved_inputs
    }
  }
}
puts "c0: $moved_inputs patch inputs moved to a nearer buffer of their net"

# Scan: behind a clk flop, preferably one on the new flop's own clock leaf,
# so that shift hold sees no skew. That is never one of chain 7's reg_clk
# flops ahead of the lockup latch.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}
lassign [centre $new_flop] fx fy
set candidates {}
foreach inst [$block getInsts] {
  if {$inst ne $new_flop && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    set same_leaf [expr {[[$inst findITerm CLK] getNet] eq $clock_net ? 0 : 1}]
    lappend candidates [list $same_leaf [expr {abs($x - $fx) + abs($y - $fy)}] $inst]
  }
}
set nearest NULL
foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
  lassign $candidate same_leaf distance inst
  if {[clock_source [$inst findITerm CLK]] ne "clk"} {
    continue
  }
  set next_si {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next_si $iterm
    }
  }
  if {[llength $next_si] != 1} {
    continue
  }
  set nearest $inst
  set nearest_si [lindex $next_si 0]
  break
}
if {$nearest eq "NULL"} {
  error "c0: no clk flop to stitch behind"
}
set previous [[$nearest findITerm QN] getNet]
set scan_enable [[$nearest findITerm SE] getNet]
[$new_flop findITerm SI] connect $previous
[$new_flop findITerm SE] connect $scan_enable
$nearest_si disconnect
$nearest_si connect [[$new_flop findITerm QN] getNet]
touch $previous
touch $scan_enable
puts [format "c0: scan stitched behind %s (%s leaf), %.1f um away, ahead of %s" [$nearest getName] \
  [expr {$same_leaf ? "another" : "the same"}] [microns $distance] [[$nearest_si getInst] getName]]

# Each round legalizes the new and resized cells only, routes the touched
# nets, and times the layout with its own extracted parasitics. Hold and
# transition are repaired in a second round from those figures, where B0's
# own paths meet the margins, so that only the patch's paths are repaired.
proc legalize_changed {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name] || [[$inst getMaster] getName] ne [lindex [dict get $::start $name] 0]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  dict for {name status} $::start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

proc route_touched {round} {
  global block out fill_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start $name] || [[$inst getMaster] getName] ne [lindex [dict get $::start $name] 0]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  set count 0
  dict for {name _} $::touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "c0: round $round, $count nets routed again"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} {
    error "c0: illegal placement: $message"
  }
  file delete $out/eco_drc.rpt
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  set violations 0
  if {[file exists $out/eco_drc.rpt]} {
    set report [open $out/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  puts "c0: round $round, $violations routing violations after detailed routing"
  global_connect
}

proc patch_misses {} {
  tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
  set slow [regexp -all -line {\(VIOLATED\)} $limits]
  set short 0
  foreach corner $::timing_corners {
    incr short [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  return [list $slow $short]
}

legalize_changed
route_touched 1
extract_and_time $out/round1.spef
report_stage_timing "c0: round 1"
lassign [patch_misses] slow short
puts "c0: round 1, $slow pins over the transition limit, $short hold ends short"
report_check_types -max_slew -max_capacitance -violators > $out/round1_limits.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 > $out/round1_hold_FF.rpt

if {$slow > 0 || $short > 0} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set ::touched {}
  global_route -start_incremental
  set before [dict size [cell_inventory]]
  if {$slow > 0} {
    repair_design -slew_margin $c0_slew_margin
  }
  set after_design [dict size [cell_inventory]]
  if {$short > 0} {
    repair_timing -hold -hold_margin $c0_hold_margin -skip_pin_swap -skip_gate_cloning
  }
  puts [format "c0: round 2, repair added %d cells for transition and %d for hold" \
    [expr {$after_design - $before}] [expr {[dict size [cell_inventory]] - $after_design}]]
  legalize_changed
  route_touched 2
}

# change figures against B0
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $start $name] 0]} {
    incr resized
  } elseif {[$inst getOrigin] ne [lrange [dict get $start $name] 1 2]} {
    incr moved
  }
}
set fill_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill_added
  }
}
set added [expr {$added - $fill_added}]
set changed [expr {$added + $resized + [llength $removed_names]}]
puts [format "c0: %d cells added, %d removed, %d resized, %d moved, of %d instances (%.2f%% changed)" \
  $added [llength $removed_names] $resized $moved $instances [expr {100.0 * $changed / $instances}]]
check_budget $changed $moved

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_and_time $out/final.spef
report_stage_timing "c0: final"
lassign [patch_misses] slow short
puts "c0: final, $slow pins over the transition limit, $short hold ends short"
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} > $out/final_setup.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $out/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells c0_*]] -scenes FF > $out/patch_paths.rpt
