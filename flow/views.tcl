source [file join [file dirname [info script]] common.tcl]
set view_mode $::env(VIEW_MODE)
set view_dir $::env(VIEWS_DIR)

foreach file [liberty_files] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)

# constraints of one mode, with the port budgets taken from the built tree
set ::SIGNOFF_MODE $view_mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $view_dir/${design}_$view_mode.sdc

# abstract and netlist
if {$view_mode eq "func"} {
  write_abstract_lef $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
puts "views: $view_mode constraints written to $view_dir"
