source [file join [file dirname [info script]] common.tcl]
set view_mode $::env(VIEW_MODE)
set view_dir $::env(VIEWS_DIR)

# Every corner is loaded with its parasitics, so that the port delays count
# from the register nearest the mean clock arrival at all of them.
set view_corners {SS TT FF}
define_corners {*}$view_corners
foreach view_corner $view_corners {
  foreach file [liberty_files $view_corner] {
    read_liberty -corner $view_corner $file
  }
}
read_db $::env(VIEWS_DB)
foreach view_corner $view_corners {
  read_spef -corner $view_corner $view_dir/${design}_$view_corner.spef
}

set ::SIGNOFF_MODE $view_mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set sdc $view_dir/${design}_$view_mode.sdc
write_sdc -no_timestamp -digits 3 $sdc

# With several corners, write_sdc names the first corner's library in
# set_driving_cell, which a session of another corner can't find, and writes
# the macro derates once a corner. The cell name alone and each command once
# are kept.
set stream [open $sdc]
set lines [split [read -nonewline $stream] \n]
close $stream
set seen {}
set command {}
set stream [open $sdc w]
foreach line $lines {
  regsub {^set_driving_cell -library \S+} $line set_driving_cell line
  lappend command $line
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {![dict exists $seen $command]} {
    puts $stream [join $command \n]
  }
  if {[regexp {^set_} [lindex $command 0]]} {
    dict set seen $command 1
  }
  set command {}
}
close $stream

# abstract and netlist
if {$view_mode eq "func"} {
  # Each layer in use is blocked over the whole die, so that the core routes
  # over the block only above M7, and every layout of the block has the same LEF.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog $view_dir/$design.v
}
puts "views: $view_mode constraints written to $view_dir"
