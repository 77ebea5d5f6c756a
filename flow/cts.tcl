source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
load_stage place $timing_corners
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells
foreach {option value} $optimization_options {
  set_opt_config $option $value
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Take the macro clock pins off the net, so that the builder balances them
# neither as sinks nor on a macro tree of their own.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# clock trees
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
report_cts -out_file $out/cts_tree.rpt

# In shift both clocks come from the tester in phase, and the register port
# crossings are timed for hold there. The reg_clk tree is delayed to just
# past the insertion of the core clock, so that those paths need no hold
# buffers, and the paths back from clk keep their clock-to-output time.
delay_clock_root reg_clk clk $register_clock_lag

# trunk wiring
create_ndr -name $trunk_rule -width *2 -spacing *2
set trunk {}
foreach net [trunk_nets clk] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
  lappend trunk [$net getName]
}
keep_nets_on_layers $trunk_layers $trunk
puts "cts: [llength $trunk] trunk nets on $trunk_layers with rule $trunk_rule"

# A trunk that crosses most of the die takes the strongest buffer in its
# first levels, so that the taps hung on them later keep their slew.
if {[info exists trunk_buffer]} {
  set level_nets [list [[$block findBTerm clk] getNet]]
  for {set level 1} {$level <= $trunk_buffer_levels} {incr level} {
    set next {}
    foreach net $level_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![pass_through $inst] || [[output_of $inst] getNet] eq "NULL"} {
          continue
        }
        if {[[$inst getMaster] getName] ne $trunk_buffer} {
          puts "cts: [$inst getName] at level $level resized from [[$inst getMaster] getName] to $trunk_buffer"
          $inst swapMaster [$db findMaster $trunk_buffer]
        }
        lappend next [[output_of $inst] getNet]
      }
    }
    set level_nets $next
  }
}
estimate_parasitics -placement

# macro clocks
set tree_nets [ungated_tree_nets clk]
hang_macro_clocks $macros $tree_nets
estimate_parasitics -placement
foreach inst $macros {
  report_macro_lead cts $inst
}

# late capture of the paths from a port that the budget leaves short
if {[info exists late_capture]} {
  foreach {pattern lag} $late_capture {
    delay_clock_sinks $pattern $lag
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_before_repair

# Repair at both corners. The margins leave room for the later revision.
repair_design -slew_margin $cts_slew_margin
repair_timing -setup -setup_margin $cts_setup_margin {*}$cts_repair_options
set cells_setup [cell_inventory]
repair_timing -hold -hold_margin $cts_hold_margin
report_added_cells cts "hold repair" $cells_setup [cell_inventory]
detailed_placement
optimize_mirroring
global_connect
if {[catch {check_placement -verbose} message]} {
  error "cts: illegal placement: $message"
}

# reports
estimate_parasitics -placement
foreach inst $macros {
  report_macro_lead cts $inst
}
report_clock_tree cts
report_stage_timing cts

save_stage cts
