source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set ::clock_tree_built 1
set final_from route
if {[info exists ::env(FLOW_FINAL_FROM)]} {
  set final_from $::env(FLOW_FINAL_FROM)
}
load_stage $final_from $timing_corners
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The layout is written before extraction, which drops the router's patches.
global_connect
save_stage final
write_verilog $out/final.v

# extracted timing
extract_for_timing $platform/rcx_patterns.rules
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} > $out/final_setup.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 10 > $out/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_stage_timing final
report_clock_tree final
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_macro_lead final $inst
  }
}

# Headroom for the later revision: nets over its transition limit and hold
# ends short of its uncertainty, against the instances it may change.
set instances [dict size [cell_inventory]]
set_max_transition $revision_b_max_slew [current_design]
tee -variable slew_log -quiet {report_check_types -max_slew -violators}
set slow_pins [regexp -all -line {\(VIOLATED\)} $slew_log]
set_clock_uncertainty -hold $revision_b_hold_uncertainty [all_clocks]
tee -variable hold_log -quiet {report_check_types -min_delay -violators -format end}
set hold_ends [regexp -all -line {\(VIOLATED\)} $hold_log]
puts [format "final: at %d ps hold uncertainty and %d ps transition, %d hold ends and %d pins miss (%.2f%% of %d cells)" \
  $revision_b_hold_uncertainty $revision_b_max_slew $hold_ends $slow_pins \
  [expr {100.0 * ($hold_ends + $slow_pins) / $instances}] $instances]
