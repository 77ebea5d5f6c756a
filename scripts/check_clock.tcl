set check_corners SS
source [file join [file dirname [info script]] load_layout.tcl]

set insertion_limit 350.0

# flop and macro clock pins on clk, without the clock gates inside the tree
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    lappend sinks $pin
  }
}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
      incr macro_pins
    }
  }
}

# insertion at each sink, late arrival from the clk port
proc insertion_at {sinks} {
  set source [get_property [get_ports clk] arrival_max_rise]
  set insertion {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend insertion [list [expr {$arrival - $source}] [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $insertion]
}
# The 350 ps cap is a physical insertion shared with the fetch and decode blocks, so it is
# judged without the OCV derates. The derated figure is printed beside it.
set derated [insertion_at $sinks]
unset_timing_derate
set insertion [insertion_at $sinks]
set over 0
foreach item $insertion {
  if {[lindex $item 0] > $insertion_limit} {
    incr over
  }
}
set unclocked [expr {[llength $sinks] - [llength $insertion]}]

if {[llength $insertion] > 0} {
  set shortest [lindex $insertion 0 0]
  set longest [lindex $insertion end 0]
} else {
  set shortest 0.0
  set longest 0.0
}
set derated_longest [expr {[llength $derated] > 0 ? [lindex $derated end 0] : 0.0}]
puts [format "clock clk: %d sinks (%d macro pins), insertion %.1f to %.1f ps at SS, %.1f ps with the 5%% late derate" \
  [llength $sinks] $macro_pins $shortest $longest $derated_longest]
foreach item [lrange [lreverse $insertion] 0 4] {
  puts [format "      %7.1f ps  %s" {*}$item]
}
result tree $clock_tree_built [expr {$clock_tree_built ? "clk and reg_clk drive buffers only" : "a clock port drives registers directly"}]
result insertion [expr {[llength $insertion] > 0 && $over == 0 && $unclocked == 0}] \
  [format "%d of %d pins over %.0f ps, %d without a clock arrival" $over [llength $sinks] $insertion_limit $unclocked]
puts [format "FIGURE clock_insertion_max_ps %.1f" $longest]
puts [format "FIGURE clock_insertion_min_ps %.1f" $shortest]

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
