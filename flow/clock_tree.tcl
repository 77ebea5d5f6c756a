proc clock_window {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

proc clock_arrival {pin corner {clock clk}} {
  lassign [clock_window $pin $corner $clock] early late
  return [expr {($early + $late) / 2.0}]
}

proc pass_through {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of the tree from the clock port down to the first gate or sink,
# found by following buffers and inverters only.
proc ungated_tree_nets {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set found {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [pass_through $inst]} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# The port net and every tree net whose loads are all tree buffers.
proc trunk_nets {port} {
  set trunk {}
  foreach net [ungated_tree_nets $port] {
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![pass_through [$iterm getInst]]} {
        set buffers_only 0
      }
    }
    if {$buffers_only} {
      lappend trunk $net
    }
  }
  return $trunk
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops whose outputs reach the macro's data, address and enable pins.
proc macro_sources {inst} {
  global macro_sources_of
  set name [$inst getName]
  if {![info exists macro_sources_of($name)]} {
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set sources {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      if {[get_property $pin is_register_clock] && ![regexp {/(rclk|wclk)$} [get_full_name $pin]]} {
        lappend sources $pin
      }
    }
    set macro_sources_of($name) $sources
  }
  return $macro_sources_of($name)
}

proc earliest_source {inst corner} {
  set earliest {}
  foreach pin [macro_sources $inst] {
    set time [clock_arrival $pin $corner]
    if {$earliest eq "" || $time < $earliest} {
      set earliest $time
    }
  }
  return $earliest
}

proc macro_lead {inst corner} {
  set pin [get_pins [$inst getName]/rclk]
  return [expr {[earliest_source $inst $corner] - [clock_arrival $pin $corner]}]
}

# Each macro gets two buffers of its own: a tap buffer beside the nearest
# pin of a net of the ungated tree, so that the net keeps its slew, and a
# strong buffer beside the clock pins, which carry 50 fF. Arrival at the
# macro is estimated from the tap, both buffers and the wire between them.
# The nets that give the wanted lead are tried from the latest, and then the
# others from the nearest to it, since the estimate is only a guess, until
# the lead holds at both corners.
proc hang_macro_clock {inst tree_nets} {
  global block db macro_clock_buffer macro_tap_buffer macro_lead_aim macro_lead_floor \
    macro_lead_reserve macro_tap_slew macro_buffer_delay macro_wire_delay setup_corner

  set wrapper [lindex [split [$inst getName] .] 0]
  lassign [pin_centre [$inst findITerm rclk]] pin_x pin_y
  set box [$inst getBBox]
  set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set buffer_x [expr {$outward > 0 ? [$box xMax] + [dbu 3.0] : [$box xMin] - [dbu 4.0]}]

  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${wrapper}_clock_buffer]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${wrapper}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }

  set tap_buffer [odb::dbInst_create $block [$db findMaster $macro_tap_buffer] ${wrapper}_tap_buffer]
  $tap_buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block ${wrapper}_clock_tap]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net

  set wanted [expr {[earliest_source $inst $setup_corner] - $macro_lead_aim}]
  set candidates {}
  foreach tap $tree_nets {
    set driver [output_of_net $tap]
    if {$driver eq "NULL"} {
      continue
    }
    set time [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $setup_corner]
    set distance [microns [nearest_pin_distance $tap $pin_x $pin_y]]
    set estimate [expr {$time + $macro_buffer_delay + $macro_wire_delay * $distance}]
    set excess [expr {$wanted - $estimate}]
    if {$excess >= -40} {
      set order [expr {$excess >= 0 ? $excess : 1e6 - $excess}]
      lappend candidates [list $order [$tap getName] $time $distance]
    }
  }

  set chosen {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate order tap_name time distance
    set tap [$block findNet $tap_name]
    lassign [nearest_pin $tap $pin_x $pin_y] tap_x tap_y
    $tap_buffer setLocation $tap_x $tap_y
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set lead_slow [macro_lead $inst $setup_corner]
    set lead_fast [macro_lead $inst FF]
    set slew [net_slew $tap_name]
    puts [format "cts: %-14s tried %s at %.1f ps, %.1f um away: lead %.1f ps at SS, %.1f ps at FF, slew %.1f ps" \
      $wrapper $tap_name $time $distance $lead_slow $lead_fast $slew]
    if {$lead_fast >= $macro_lead_floor + $macro_lead_reserve && $lead_slow >= $macro_lead_aim - 10 && $slew <= $macro_tap_slew} {
      set chosen [list $tap_name $distance $lead_slow $lead_fast]
      break
    }
  }
  if {$chosen eq ""} {
    puts "cts: no tree net gives $wrapper a lead of $macro_lead_floor ps at FF"
    return 0
  }
  set_dont_touch [get_cells [list [$buffer getName] [$tap_buffer getName]]]
  puts [format "cts: %-14s fed from %s (%.1f um away), lead %.1f ps at SS, %.1f ps at FF" $wrapper {*}$chosen]
  return 1
}

proc unhang_macro_clock {inst} {
  global block
  set wrapper [lindex [split [$inst getName] .] 0]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
  foreach name [list ${wrapper}_clock_buffer ${wrapper}_tap_buffer] {
    set buffer [$block findInst $name]
    if {$buffer ne "NULL"} {
      unset_dont_touch [get_cells $name]
      odb::dbInst_destroy $buffer
    }
  }
  foreach name [list ${wrapper}_clock ${wrapper}_clock_tap] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Taps share the slew of the early tree nets, so the order of the macros
# matters. A macro that finds no tap is hung first in the next attempt.
proc hang_macro_clocks {macros tree_nets} {
  set order $macros
  foreach attempt $macros {
    set failed {}
    set hung {}
    foreach inst $order {
      lappend hung $inst
      if {![hang_macro_clock $inst $tree_nets]} {
        set failed $inst
        break
      }
    }
    if {$failed eq ""} {
      return
    }
    foreach inst $hung {
      unhang_macro_clock $inst
    }
    puts "cts: [$failed getName] is hung first in the next attempt"
    set order [concat [list $failed] [lsearch -all -inline -not -exact $order $failed]]
  }
  error "cts: no order of the macros gives each a tree net with a lead of $::macro_lead_floor ps at FF"
}

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc nearest_pin {net x y} {
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 2]} {
      set nearest [list $pin_x $pin_y $distance]
    }
  }
  return $nearest
}

proc nearest_pin_distance {net x y} {
  return [lindex [nearest_pin $net $x $y] 2]
}

proc net_slew {name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc report_macro_lead {tag inst} {
  global macro_lead_floor
  set wrapper [lindex [split [$inst getName] .] 0]
  set slow [macro_lead $inst SS]
  set fast [macro_lead $inst FF]
  set pin [get_pins [$inst getName]/rclk]
  set verdict [expr {$fast >= $macro_lead_floor ? "" : "  BELOW $macro_lead_floor ps"}]
  puts [format "%s: %-14s clock at %.1f ps, lead %.1f ps at SS, %.1f ps at FF%s" \
    $tag $wrapper [clock_arrival $pin SS] $slow $fast $verdict]
}

# Insertion at the slow corner, late edge, with derates. Skew is the spread
# of the flops alone, because the macros lead on purpose.
proc report_clock_tree {tag} {
  global clock_max_insertion
  foreach clock {clk reg_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      lassign [clock_window $pin SS $clock] early late
      if {[regexp {/(rclk|wclk)$} [get_full_name $pin]]} {
        lappend macros $late
      } else {
        lappend flops $late
      }
    }
    set flops [lsort -real $flops]
    set line [format "%s: %s insertion %.1f to %.1f ps at SS over %d flops, skew %.1f ps" $tag $clock \
      [lindex $flops 0] [lindex $flops end] [llength $flops] [expr {[lindex $flops end] - [lindex $flops 0]}]]
    set latest [lindex $flops end]
    if {[llength $macros] > 0} {
      set macros [lsort -real $macros]
      append line [format ", macros %.1f to %.1f ps" [lindex $macros 0] [lindex $macros end]]
      set latest [expr {max($latest, [lindex $macros end])}]
    }
    if {$latest > $clock_max_insertion} {
      append line "  OVER $clock_max_insertion ps"
    }
    puts $line
  }

  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s: worst clock pin slew %.1f ps at %s" $tag $worst $worst_pin]
}

proc mean_flop_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {/(rclk|wclk)$} [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [clock_arrival $pin $corner $clock]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Buffers are put at the root of a clock, one at a time, until its flops
# sit later than those of the reference clock by the given lag, within half
# a buffer delay. The fast corner is measured, where the two trees differ
# most in delay.
proc delay_clock_root {port reference lag} {
  global block clock_delay_buffer
  set core [$block getCoreArea]
  set box [[$block findBTerm $port] getBBox]
  set x [microns [expr {max([$core xMin] + [dbu 1.0], min([$core xMax] - [dbu 1.0], ([$box xMin] + [$box xMax]) / 2))}]]
  set y [microns [expr {max([$core yMin] + [dbu 1.0], min([$core yMax] - [dbu 1.0], ([$box yMin] + [$box yMax]) / 2))}]]

  set target [expr {[mean_flop_arrival $reference FF] + $lag}]
  set before [mean_flop_arrival $port FF]
  set now $before
  set step 0.0
  set count 0
  while {$target - $now > $step / 2 && $count < 60} {
    set net [[[$block findBTerm $port] getNet] getName]
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -net $net -location [list $x $y] \
      -buffer_name ${port}_delay_buffer -net_name ${port}_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set later [mean_flop_arrival $port FF]
    set step [expr {$later - $now}]
    set now $later
    incr count
  }
  puts [format "cts: %s delayed by %d buffers from %.1f to %.1f ps at FF, against %.1f ps of %s and %.1f ps of lag" \
    $port $count $before $now [expr {$target - $lag}] $reference $lag]
}

# Flops that capture a long path from a port are clocked later than the rest.
# Buffers go in front of their clock pins, one leaf net at a time, until the
# group's mean arrival at the slow corner is the given lag past the mean of
# all flops, within half a buffer delay.
proc delay_clock_sinks {pattern lag} {
  global block clock_delay_buffer clock_delay_fanout setup_corner
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "cts: $pattern matches [$inst getName], which has no clock pin"
    }
    lassign [pin_centre $clock_pin] pin_x pin_y
    dict lappend sinks [[$clock_pin getNet] getName] [list $pin_x $pin_y [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
  }
  if {![info exists sinks]} {
    error "cts: $pattern matches no flop"
  }

  # A delay buffer drives at most clock_delay_fanout of the flops of a leaf
  # net, the nearest together, so that it keeps the clock slew.
  set groups {}
  dict for {net places} $sinks {
    set index 0
    foreach place [lsort -integer -index 0 [lsort -integer -index 1 $places]] {
      dict lappend groups $net:[expr {$index / $clock_delay_fanout}] [lindex $place 2]
      incr index
    }
  }
  set pins [concat {*}[dict values $groups]]

  set target [expr {[mean_flop_arrival clk $setup_corner] + $lag}]
  set before [mean_pin_arrival $pins $setup_corner]
  set now $before
  set step 0.0
  set count 0
  while {$target - $now > $step / 2 && $count < 10} {
    set index 0
    dict for {net group} $groups {
      set x 0.0
      set y 0.0
      foreach pin $group {
        lassign [pin_centre [$block findITerm [string map {\\[ [ \\] ]} $pin]]] pin_x pin_y
        set x [expr {$x + [microns $pin_x] / [llength $group]}]
        set y [expr {$y + [microns $pin_y] / [llength $group]}]
      }
      set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $group] \
        -location [list $x $y] -buffer_name late_capture_${count}_$index -net_name late_capture_${count}_$index]
      set_dont_touch $buffer
      incr index
    }
    estimate_parasitics -placement
    set later [mean_pin_arrival $pins $setup_corner]
    set step [expr {$later - $now}]
    set now $later
    incr count
  }
  puts [format "cts: %d flops of %s delayed by %d buffers in %d groups from %.1f to %.1f ps at %s, against %.1f ps of lag" \
    [llength $pins] $pattern $count [dict size $groups] $before $now $setup_corner $lag]
}

proc mean_pin_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_pins $pin] $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}
