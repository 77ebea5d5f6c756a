source [file join [file dirname [info script]] common.tcl]
set view_corner $::env(VIEW_CORNER)
set view_dir $::env(VIEWS_DIR)

# A session loads one corner only. With several loaded, the view writer gives
# every corner the slow clock-to-output, which hides hold at the next level.
foreach file [liberty_files $view_corner] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)

# The views switch leaves the input drivers out of the constraints.
set ::BPU_VIEWS 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$view_corner.spef
read_spef $view_dir/${design}_$view_corner.spef

# timing model
report_checks -path_delay min_max -format end > $view_dir/${design}_$view_corner.rpt
write_timing_model -library_name ${design}_$view_corner -cell_name $design $view_dir/${design}_$view_corner.lib
puts "views: $view_corner Liberty and SPEF written to $view_dir"
