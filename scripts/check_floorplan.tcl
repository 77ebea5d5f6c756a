source $::env(FLOW_TOOL_HOOKS)
foreach settings [lsort [glob [file join [file dirname [info script]] .. flow settings *.tcl]]] {
  source $settings
}
foreach settings [split [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}] :] {
  if {$settings ne ""} {
    source $settings
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set failures 0
proc result {name ok text} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  return [expr {double($value) / $::units}]
}

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {[info exists core_size] && $core_size ne ""} {
  set die [$block getDieArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set aspect [expr {$die_height / $die_width}]
  result aspect [expr {$aspect >= 1.55 && $aspect <= 1.65 && abs($core_width - [lindex $core_size 0]) < 1e-3 && abs($core_height - [lindex $core_size 1]) < 1e-3}] \
    [format "die %.3f x %.3f um, height over width %.3f (window 1.55 to 1.65), core %.3f x %.3f um as set" \
      $die_width $die_height $aspect $core_width $core_height]
} else {
  set aspect [expr {$core_width / $core_height}]
  result aspect [expr {abs($aspect - 1.6) <= 0.05 && $aspect_ratio == 1.6}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is sized for 53% on the routed layout. The tree and hold repair add about 5% of
# cell area after placement, so the placed design is held to 48 to 53%.
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
# A derivative with a set core is judged on the routed layout by the target check.
if {[info exists core_size] && $core_size ne ""} {
  puts [format "note  %-22s %.1f%% of the core (cells and taps %.0f um2, macros %.0f um2) at placement, core as set" \
    utilization $utilization $cell_area $macro_area]
} else {
  result utilization [expr {$target_utilization == 0.53 && $utilization >= 48 && $utilization <= 53}] \
    [format "%.1f%% of the core (cells and taps %.0f um2, macros %.0f um2), window 48 to 53%% at placement" $utilization $cell_area $macro_area]
}

# macros
set pin_side_of {R0 west MX west MY east R180 east}
set tech [[ord::get_db] getTech]
set manufacturing_grid [$tech getManufacturingGrid]
set pin_tracks [[$block findTrackGrid [$tech findLayer $horizontal_pin_layer]] getGridY]
foreach {name anchor dx dy orient side} $macro_places {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result macro:$name 0 "[llength $found] instances match"
    continue
  }
  set inst [lindex $found 0]
  set placed [$inst getOrient]
  set box [$inst getBBox]
  set faces [dict get $pin_side_of $placed]
  if {$faces eq "east"} {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + round($pin_channel * $units)}] [$box yMax]]
  } else {
    set channel [list [expr {[$box xMin] - round($pin_channel * $units)}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $channel x1 y1 x2 y2
  set inside [expr {$x1 >= [$core xMin] && $x2 <= [$core xMax]}]
  set clear 1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      set clear 0
    }
  }

  # The floorplan nudges some macros off its placement grid to put their pins on tracks,
  # so the origin is held to the manufacturing grid and the clock pin to an M4 track.
  set pin_box [[$inst findITerm rclk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set on_grid [expr {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0}]
  set on_track [expr {[lsearch -exact -integer $pin_tracks $pin_y] >= 0}]
  set ok [expr {$placed eq $orient && $faces eq $side && $inside && $clear && $on_grid && $on_track}]
  result macro:$name $ok [format "%s at %.3f %.3f, pins face %s (settings %s %s), %.0f um channel %s, %s, %s" \
    $placed [um [$box xMin]] [um [$box yMin]] $faces $orient $side $pin_channel \
    [expr {$inside && $clear ? "clear" : "blocked"}] [expr {$on_grid ? "on grid" : "off grid"}] \
    [expr {$on_track ? "pins on $horizontal_pin_layer tracks" : "pins off $horizontal_pin_layer tracks"}]]
}

# clearance under the core top
if {[info exists macro_top_clearance]} {
  foreach {name clearance} $macro_top_clearance {
    set found {}
    foreach inst $macros {
      if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      result clearance:$name 0 "[llength $found] instances match"
      continue
    }
    set gap [um [expr {[$core yMax] - [[[lindex $found 0] getBBox] yMax]}]]
    result clearance:$name [expr {$gap >= $clearance - 1e-3}] [format "top %.3f um under the core top (at least %.1f um)" $gap $clearance]
  }
}

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $units)}]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr intruders
      break
    }
  }
}
result keep-out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# pins
set die [$block getDieArea]
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  return inside
}
set wrong {}
set checked 0
foreach {edge names from to} [concat {north clk 0 1} $pin_groups] {
  foreach pattern $names {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        incr checked
        if {[pin_side $bterm] ne $edge} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $units}]
result pins [expr {[llength $wrong] == 0 && $checked == [llength [lsearch -all -not -exact [lmap b [$block getBTerms] {$b getSigType}] POWER]] - [llength [lsearch -all [lmap b [$block getBTerms] {$b getSigType}] GROUND]] && $clock_offset <= $clock_pin_window}] \
  [format "%d signal pins checked, %d on a wrong edge %s, clk %.2f um from mid edge" $checked [llength $wrong] [lrange $wrong 0 4] $clock_offset]

# routing layers
set top_ok [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}]
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[scan $layer M%d number] == 1 && $number > 7} {
        set top_ok 0
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result layers [expr {$top_ok && $supply_layers eq "M7"}] "signals $min_routing_layer to $max_routing_layer, supply pins on $supply_layers"

# scan chains
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL)} $master]} {
    incr plain
  }
}
# Repair may put buffers on chain nets, so each step searches through
# buffers and inverters for the next scan input or the chain's port.
proc next_in_chain {net chain seen} {
  set nets [list $net]
  set port ""
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set port $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return [expr {$port ne "" ? "PORT" : "NULL"}]
}

set on_chains 0
set chain_text {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set seen {}
  while 1 {
    set inst [next_in_chain $net $chain $seen]
    if {$inst eq "PORT" || $inst eq "NULL"} {
      break
    }
    dict set seen [$inst getName] 1
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$inst eq "NULL"} {
    lappend chain_faults "chain $chain broken after $length flops"
  } elseif {[regexp {(^|[./])stage1($|[$./\[])} $last]} {
    lappend chain_faults "chain $chain ends on $last"
  }
  incr on_chains $length
  lappend chain_text $length
}
result scan [expr {$plain == 0 && $on_chains == $flops && [llength $chain_faults] == 0}] \
  "$flops scan flops, $plain plain, [llength $chain_text] chains of [join $chain_text /] [join $chain_faults {, }]"

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
