source [file join [file dirname [info script]] common.tcl]
set view_corner $::env(VIEW_CORNER)
set view_dir $::env(VIEWS_DIR)
set view_mode func
if {[info exists ::env(VIEW_MODE)]} {
  set view_mode $::env(VIEW_MODE)
}

# A session loads one corner only. With several loaded, the view writer gives
# every corner the slow clock-to-output, which hides hold at the next level.
foreach file [liberty_files $view_corner] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $view_dir/${design}_$view_corner.spef

# constraints of the mode without the input drivers
set ::SIGNOFF_MODE $view_mode
set ::BPU_VIEWS 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set model_name ${design}_$view_corner
if {$view_mode eq "shift"} {
  set model_name ${design}_shift_$view_corner
}

# timing model
set model $view_dir/$model_name.lib
write_timing_model -library_name $model_name -cell_name $design $model
puts [format "views: %s Liberty written, without input drivers setup WNS %.1f ps, hold WNS %.1f ps" $model_name \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# The model writer's setup search does not follow arcs that start at a cell
# output, such as the carry-to-sum arc of FAx1 (CON to SN), though its hold
# search does. Each setup table is raised to the layout's own setup at every
# data slew, by the same amount in every row of clock slew, because the lost
# delay lies in the data path.
set stream [open $model]
set lines [split [read -nonewline $stream] \n]
close $stream

set templates {}
set tables {}
set template ""
set pin ""
set related ""
set check ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    while {[incr index] < [llength $lines] && ![regexp {^\s*\}} [set line [lindex $lines $index]]]} {
      if {[regexp {^\s*(variable_[12])\s*:\s*(\w+)\s*;} $line -> key value]} {
        dict set templates $template $key $value
      } elseif {[regexp {^\s*(index_[12])\s*\(\s*"([^"]*)"} $line -> key value]} {
        dict set templates $template $key [split $value ,]
      }
    }
    continue
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set check ""
    continue
  }
  if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set check ""
    continue
  }
  regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> check
  if {[string match setup_* $check] && [regexp {^\s*(rise|fall)_constraint\s*\((\w+)\)} $line -> edge table_template]} {
    set first [expr {$index + 1}]
    if {![regexp {^\s*values\s*\(} [lindex $lines $first]]} {
      error "setup table of $pin in $model has its own index"
    }
    set last $first
    while {$last < [llength $lines] && ![regexp {\);\s*$} [lindex $lines $last]]} {
      incr last
    }
    set rows [lmap row [regexp -all -inline {"[^"]*"} [join [lrange $lines $first $last]]] { split [string trim $row \"] , }]
    lappend tables [dict create pin $pin clock $related edge $edge template $table_template first $first last $last rows $rows]
  }
}
if {![llength $tables]} {
  error "no setup arcs in $model"
}

# clock of each clock port
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

proc data_slews {template} {
  global templates
  set shape [dict get $templates $template]
  if {[dict get $shape variable_1] ne "related_pin_transition" || [dict get $shape variable_2] ne "constrained_pin_transition"
      || [lindex [dict get $shape index_1] 0] != 0} {
    error "setup template $template is not clock slew from 0 by data slew"
  }
  return [dict get $shape index_2]
}

# setup of one port and edge against one clock, in ps before its edge at the clock port
proc layout_setup {port edge clock} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[get_name [$end target_clk]] ne $clock} {
      continue
    }
    set start [[lindex [$end points] 0] arrival]
    set value [expr {1e12 * ([$end target_clk_time] - $start - [$end slack])}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Each input is timed at its own slews with the others at zero, as the model's
# arcs stand alone. The model carries no clock uncertainty.
set_clock_uncertainty -setup 0 [all_clocks]
set raised {}
set updated {}
foreach table $tables {
  dict with table {}
  set port [get_ports $pin]
  set slews [data_slews $template]
  for {set column 0} {$column < [llength $slews]} {incr column} {
    set_input_transition [lindex $slews $column] $port
    set figure [layout_setup $port $edge [dict get $clock_of $clock]]
    set old [lindex $rows 0 $column]
    if {$figure eq "" || round(100 * $figure) / 100.0 - $old <= 0.005} {
      continue
    }
    set shortfall [expr {round(100 * $figure) / 100.0 - $old}]
    set rows [lmap row $rows {
      set value [format %.2f [expr {[lindex $row $column] + $shortfall}]]
      lset row $column [regsub {\.$} [regsub {0+$} $value {}] {}]
    }]
    if {![dict exists $raised $pin] || $shortfall > [dict get $raised $pin]} {
      dict set raised $pin $shortfall
    }
  }
  set_input_transition 0 $port
  dict set table rows $rows
  lappend updated $table
}
set tables $updated

# tables back into the file, the rest unchanged
foreach table [lreverse $tables] {
  dict with table {}
  set text [lmap row $rows { format {"%s"} [join $row ,] }]
  set new [list " values([lindex $text 0],\\"]
  foreach row [lrange $text 1 end-1] {
    lappend new " $row,\\"
  }
  if {[llength $text] > 1} {
    lappend new " [lindex $text end]);"
  } else {
    set new [list " values([lindex $text 0]);"]
  }
  set lines [lreplace $lines $first $last {*}$new]
}
set stream [open $model w]
puts $stream [join $lines \n]
close $stream

set worst_pin ""
dict for {name shortfall} $raised {
  if {$worst_pin eq "" || $shortfall > [dict get $raised $worst_pin]} {
    set worst_pin $name
  }
}
set inputs [llength [lsort -unique [lmap table $tables { dict get $table pin }]]]
puts [format "views: %s Liberty setup raised to the layout's on %d of %d inputs%s" $model_name [dict size $raised] $inputs \
  [expr {$worst_pin eq "" ? "" : [format ", at most %.2f ps (%s)" [dict get $raised $worst_pin] $worst_pin]}]]
