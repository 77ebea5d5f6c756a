source [file join [file dirname [info script]] common.tcl]
set view_corner $::env(VIEW_CORNER)
set view_dir $::env(VIEWS_DIR)

# A session loads one corner only. With several loaded, the view writer gives
# every corner the slow clock-to-output, which hides hold at the next level.
foreach file [liberty_files $view_corner] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $view_dir/${design}_$view_corner.spef

# functional constraints without the input drivers
set ::SIGNOFF_MODE func
set ::BPU_VIEWS 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_dir/${design}_$view_corner.lib
puts [format "views: %s Liberty written, without input drivers setup WNS %.1f ps, hold WNS %.1f ps" $view_corner \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
