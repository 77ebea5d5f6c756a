source $::env(FLOW_TOOL_HOOKS)
foreach settings [lsort [glob [file join [file dirname [info script]] .. flow settings *.tcl]]] {
  source $settings
}
foreach settings [split [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}] :] {
  if {$settings ne ""} {
    source $settings
  }
}
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

if {[llength $spare_tiles] != 2 || ![info exists spare_clusters] || ![info exists spare_reach] || ![info exists spare_channel_reach]} {
  error "spares: the settings hold no spare plan (spare_tiles, spare_clusters, spare_reach, spare_channel_reach)"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# A bad input from tests/cases edits the database here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc result {name ok text} {
  puts [format "%-5s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

# the first few of a list, for a line of figures
proc some {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", ... ([llength $items] in all)"
  }
  return $text
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

# planned cluster
set planned {}
set row_widths {}
foreach cells $spare_rows {
  set width 0
  foreach {master count} $cells {
    if {[$db findMaster $master] eq "NULL"} {
      error "spares: no master $master in the database"
    }
    dict incr planned $master $count
    incr width [expr {$count * [[$db findMaster $master] getWidth]}]
  }
  lappend row_widths $width
}
set cluster_size [tcl::mathop::+ {*}[dict values $planned]]

# spares by cluster
set clusters {}
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> column tile_row]} {
    dict lappend clusters "$column $tile_row" $inst
    incr spare_count
  }
}
set clusters [dict create {*}[lsort -stride 2 -index 0 -dictionary $clusters]]
lassign $spare_tiles columns tile_rows
puts "database: [file tail $::env(CHECK_ODB)], [llength [$block getInsts]] instances, $spare_count spares in\
  [dict size $clusters] clusters, $spare_clusters clusters of $cluster_size cells planned on $columns x $tile_rows tiles"

# count
set found {}
set incomplete {}
dict for {cluster insts} $clusters {
  set held {}
  foreach inst $insts {
    dict incr held [[$inst getMaster] getName]
    dict incr found [[$inst getMaster] getName]
  }
  set whole 1
  foreach master [lsort -unique [concat [dict keys $held] [dict keys $planned]]] {
    set have [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
    set want [expr {[dict exists $planned $master] ? [dict get $planned $master] : 0}]
    if {$have != $want} {
      set whole 0
    }
  }
  if {!$whole} {
    lappend incomplete [join $cluster _]
  }
}
set counts_ok [expr {[dict size $clusters] == $spare_clusters && [llength $incomplete] == 0}]
set figures {}
foreach master [lsort -unique [concat [dict keys $found] [dict keys $planned]]] {
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  set want [expr {[dict exists $planned $master] ? $spare_clusters * [dict get $planned $master] : 0}]
  puts [format "      %-22s %5d of %5d" $master $have $want]
  if {$have != $want} {
    set counts_ok 0
    lappend figures "[lindex [split $master _] 0] $have of $want"
  }
}
set text "$spare_count spares in [dict size $clusters] clusters, [expr {$spare_clusters * $cluster_size}] in $spare_clusters planned"
if {[llength $figures] > 0} {
  append text ", short or over: [some $figures]"
}
if {[llength $incomplete] > 0} {
  append text ", incomplete clusters: [some $incomplete]"
}
result count $counts_ok $text

# place
set core [$block getCoreArea]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_width [[$db findMaster $tap_cell] getWidth]

# A row is packed from the centre less half its width, snapped down to the
# site grid. A cell that would overlap a tap is put whole past it, which can
# leave a gap of nearly that cell's width before the tap, so the reach to the
# right is half the widest row plus a tap and the widest cell.
set widest_cell 0
dict for {master count} $planned {
  set widest_cell [expr {max($widest_cell, [[$db findMaster $master] getWidth])}]
}
set reach_left [expr {[tcl::mathfunc::max {*}$row_widths] / 2 + $site_width}]
set reach_right [expr {[tcl::mathfunc::max {*}$row_widths] / 2 + $tap_width + $widest_cell}]

# keep-out of the macros, their halos and the pin channels
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $units)}]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc meets_keep_out {x1 y1 x2 y2} {
  foreach box $::keep_out {
    lassign $box left bottom right top
    if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
      return 1
    }
  }
  return 0
}
proc row_covers {y x1 x2} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
      return 1
    }
  }
  return 0
}

# A cluster stands on the row of its tile centre and the row above, within
# reach of the centre. Where that place meets the keep-out or has no row,
# it may stand anywhere inside its tile, still on two neighbouring rows.
set not_fixed {}
set statuses {}
set in_keep_out {}
set off_place {}
set moved {}
set centred 0
set worst_excursion 0
dict for {cluster insts} $clusters {
  lassign $cluster column tile_row
  set tile_left [expr {[$core xMin] + $column * $tile_width}]
  set tile_bottom [expr {[$core yMin] + $tile_row * $tile_height}]
  set x [expr {round($tile_left + 0.5 * $tile_width)}]
  set y [expr {round($tile_bottom + 0.5 * $tile_height)}]
  set base [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  set stray {}
  set lowest {}
  set left {}
  set right {}
  set excursion 0
  foreach inst $insts {
    set box [$inst getBBox]
    dict incr statuses [$inst getPlacementStatus]
    if {![$inst isFixed]} {
      lappend not_fixed "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[meets_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend in_keep_out [$inst getName]
    }
    set recorded {}
    foreach name {place_x place_y} {
      set property [odb::dbIntProperty_find $inst spare_$name]
      lappend recorded [expr {$property eq "NULL" ? "none" : [$property getValue]}]
    }
    if {$recorded ne [$inst getLocation]} {
      lappend off_place "[$inst getName] at [join [$inst getLocation] { }], placed at [join $recorded { }]"
    }
    set excursion [expr {max($excursion, $x - [$box xMin], [$box xMax] - $x)}]
    if {[$box yMin] != $base && [$box yMin] != $base + $row_height || [$box xMin] < $x - $reach_left || [$box xMax] > $x + $reach_right} {
      lappend stray [format "%s %+.2f um up, from %+.2f to %+.2f um across" [$inst getName] \
        [um [expr {[$box yMin] - $base}]] [um [expr {[$box xMin] - $x}]] [um [expr {[$box xMax] - $x}]]]
    }
    set lowest [expr {$lowest eq "" ? [$box yMin] : min($lowest, [$box yMin])}]
    set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
    set right [expr {$right eq "" ? [$box xMax] : max($right, [$box xMax])}]
  }
  if {$column >= $columns || $tile_row >= $tile_rows} {
    lappend off_place "cluster [join $cluster _] outside the $columns x $tile_rows tiles"
    continue
  }
  if {[llength $stray] == 0} {
    incr centred
    set worst_excursion [expr {max($worst_excursion, $excursion)}]
    continue
  }

  set blocked [expr {[meets_keep_out [expr {$x - $reach_left}] $base [expr {$x + $reach_right}] [expr {$base + 2 * $row_height}]] ||
    ![row_covers $base [expr {$x - $reach_left}] [expr {$x + $reach_right}]] ||
    ![row_covers [expr {$base + $row_height}] [expr {$x - $reach_left}] [expr {$x + $reach_right}]]}]
  if {!$blocked} {
    lappend off_place {*}$stray
    continue
  }
  set two_rows 1
  foreach inst $insts {
    set bottom [[$inst getBBox] yMin]
    if {$bottom != $lowest && $bottom != $lowest + $row_height} {
      set two_rows 0
    }
  }
  set inside [expr {$lowest >= $tile_bottom - $row_height && $lowest < $tile_bottom + $tile_height &&
    $left >= $tile_left - $reach_left && $right <= $tile_left + $tile_width + $reach_right && $right - $left <= $reach_left + $reach_right}]
  if {$two_rows && $inside} {
    lappend moved [format "%s by %.1f um" [join $cluster _] [um [expr {hypot(($left + $right) / 2.0 - $x, $lowest + $row_height - $y)}]]]
  } else {
    lappend off_place "cluster [join $cluster _] moved off a blocked centre [expr {$two_rows ? "out of its tile" : "onto more than two rows"}]"
  }
}
set text [format "%d spares (%s), %d clusters at their tile centre, %.3f um left to %.3f um right of it (worst %.3f um), %d moved inside their tile off a blocked centre" \
  $spare_count [join [lmap {status count} $statuses {list $count $status}] ", "] $centred \
  [um $reach_left] [um $reach_right] [um $worst_excursion] [llength $moved]]
foreach {what items} [list "moved" $moved "not fixed" $not_fixed "in the keep-out" $in_keep_out "off their place" $off_place] {
  if {[llength $items] > 0} {
    append text "; $what: [some $items]"
  }
}
result place [expr {$spare_count > 0 && [llength $not_fixed] + [llength $in_keep_out] + [llength $off_place] == 0}] $text

# ties and outputs
# The clock, scan enable and scan input of the flop are excepted, and its
# output is the chain's.
set tie_faults {}
set output_faults {}
set tied_inputs 0
set open_outputs 0
dict for {cluster insts} $clusters {
  set prefix spare_[join $cluster _]
  set ties {}
  foreach inst $insts {
    if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  set tie_low [$block findInst ${prefix}_tielox1_1]
  set tie_net [$block findNet ${prefix}_tie_low]
  if {$tie_low eq "NULL" || $tie_net eq "NULL" || [[$tie_low findITerm L] getNet] ne $tie_net} {
    lappend tie_faults "$prefix: tie-low cell and ${prefix}_tie_low apart"
  } else {
    foreach load [loads_of $tie_net] {
      if {![string match *dbITerm $load] || [lsearch -exact $insts [$load getInst]] < 0} {
        lappend tie_faults "${prefix}_tie_low loads [expr {[string match *dbITerm $load] ? [[$load getInst] getName] : [$load getName]}]"
      }
    }
  }

  foreach inst $insts {
    set flop [is_flop $inst]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$flop && $pin in {CLK SE SI}} {
          continue
        }
        set net [$iterm getNet]
        set drivers [expr {$net eq "NULL" ? {} : [drivers_of $net]}]
        if {[llength $drivers] != 1 || ![string match *dbITerm [lindex $drivers 0]] ||
            [lsearch -exact $ties [[lindex $drivers 0] getInst]] < 0} {
          lappend tie_faults "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } else {
          incr tied_inputs
        }
      } elseif {[$iterm isOutputSignal] && !$flop && ![string match TIELO* [[$inst getMaster] getName]]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [loads_of $net]] > 0} {
          lappend output_faults "[$inst getName]/$pin drives [llength [loads_of $net]] loads on [$net getName]"
        } else {
          incr open_outputs
        }
      }
    }
  }
}
set text "$tied_inputs inputs on their cluster's tie cells"
if {[llength $tie_faults] > 0} {
  append text ", [llength $tie_faults] faults: [some $tie_faults]"
}
result ties [expr {$tied_inputs > 0 && [llength $tie_faults] == 0}] $text
set text "$open_outputs gate, buffer and tie-high outputs without a load"
if {[llength $output_faults] > 0} {
  append text ", [llength $output_faults] with loads: [some $output_faults]"
}
result outputs [expr {$open_outputs > 0 && [llength $output_faults] == 0}] $text

# flops
# Clock and scan enable are traced back to their ports through buffers and
# inverters alone, so that a clock gate or the other clock stops the trace.
proc port_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_of_net $net]
    if {$driver eq "NULL"} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {![pass_through $inst] || [$inst findITerm A] eq "NULL"} {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "no net"
}

set spare_flops {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {[is_flop $inst]} {
      lappend spare_flops $inst
    }
  }
}
set flop_faults {}
set badly_driven {}
foreach inst $spare_flops {
  foreach {pin port} {CLK clk SE scan_en} {
    set behind [port_behind [$inst findITerm $pin]]
    if {$behind ne $port} {
      lappend flop_faults "[$inst getName]/$pin behind $behind"
      dict set badly_driven $inst 1
    }
  }
}

# The chain is followed from scan_in through each flop's SI and QN, and
# through buffers, inverters and the lockup latch between them. A net may
# also feed logic, so every pass-through path is searched and must end on
# exactly one scan input or the chain's scan_out.
proc chain_step {net port} {
  set queue [list $net]
  set seen {}
  set ends {}
  while {[llength $queue] > 0 && [llength $seen] < 4096} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend ends port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        lappend ends $inst
      } elseif {($pin eq "A" && [pass_through $inst]) || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
        if {$pin eq "D"} {
          set ::latch_passed 1
        }
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $ends
}

# A chain with the lockup latch carries the reg_clk flops ahead of it, where
# no spare may stand.
set on_chain {}
set chain_faults {}
set lengths {}
set spares_per_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  set length 0
  set latch_at -1
  set spares_here {}
  set fault "no way to scan_out\[$chain\]"
  while {$net ne "NULL"} {
    set ::latch_passed 0
    set ends [chain_step $net "scan_out\[$chain\]"]
    if {$::latch_passed} {
      set latch_at $length
    }
    if {[llength $ends] != 1} {
      set fault "[llength $ends] successors"
      break
    }
    set next [lindex $ends 0]
    if {$next eq "port"} {
      set fault ""
      break
    }
    if {[dict exists $on_chain $next]} {
      set fault "[$next getName] reached twice"
      break
    }
    dict set on_chain $next $chain
    incr length
    if {[regexp {^spare_} [$next getName]]} {
      lappend spares_here [list $length [$next getName]]
    }
    set output [$next findITerm QN]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {$fault ne ""} {
    lappend chain_faults "chain $chain: $fault after $length flops"
  }
  foreach spare $spares_here {
    if {[lindex $spare 0] <= $latch_at} {
      lappend chain_faults "chain $chain: [lindex $spare 1] ahead of the lockup latch"
    }
  }
  lappend lengths [expr {$latch_at >= 0 ? "$length (latch after $latch_at)" : $length}]
  lappend spares_per_chain [llength $spares_here]
}
set off_chain {}
foreach inst $spare_flops {
  if {![dict exists $on_chain $inst]} {
    lappend off_chain [$inst getName]
  }
}
puts "      chain lengths:         [join $lengths {, }]"
puts "      spare flops per chain: [join $spares_per_chain {, }]"
set text "[llength $spare_flops] spare flops, [expr {[llength $spare_flops] - [dict size $badly_driven]}] clocked from clk and enabled from scan_en\
  through buffers alone, [expr {[llength $spare_flops] - [llength $off_chain]}] on the chains"
foreach {what items} [list "clocking" $flop_faults "chains" $chain_faults "off the chains" $off_chain] {
  if {[llength $items] > 0} {
    append text "; $what: [some $items]"
  }
}
result flops [expr {[llength $spare_flops] > 0 && [llength $flop_faults] + [llength $chain_faults] + [llength $off_chain] == 0}] $text

# reach
set centres {}
dict for {cluster insts} $clusters {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts]}]
  }
  lappend centres [list $x $y [join $cluster _]]
}
# Cells in the pin channels and halos are held to the channel's depth, since
# no cluster stands there.
# The channel's blockage stops a row's end short of the halo, and that strip
# counts to the channel here.
set channels {}
foreach box $keep_out {
  lassign $box left bottom right top
  set gap [expr {round($macro_halo * $units)}]
  lappend channels [list [expr {$left - $gap}] $bottom [expr {$right + $gap}] $top]
}
proc in_channel {x1 y1 x2 y2} {
  foreach box $::channels {
    lassign $box left bottom right top
    if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
      return 1
    }
  }
  return 0
}
set farthest {open 0.0 channel 0.0}
set farthest_cell {open "" channel ""}
set farthest_cluster {open "" channel ""}
set cells {open 0 channel 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[in_channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ? "channel" : "open"}]
  dict incr cells $area
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  set nearest_cluster ""
  foreach centre $centres {
    lassign $centre centre_x centre_y name
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $name
    }
  }
  if {$nearest > [dict get $farthest $area]} {
    dict set farthest $area $nearest
    dict set farthest_cell $area [$inst getName]
    dict set farthest_cluster $area $nearest_cluster
  }
}
foreach {area limit} [list open $spare_reach channel $spare_channel_reach] {
  set distance [um [dict get $farthest $area]]
  result reach:$area [expr {[dict get $cells $area] > 0 && [llength $centres] > 0 && $distance <= $limit}] \
    [format "%.2f um from %s to the centre of cluster %s, over %d cells %s (at most %.1f um)" \
      $distance [dict get $farthest_cell $area] [dict get $farthest_cluster $area] [dict get $cells $area] \
      [expr {$area eq "open" ? "clear of the channels and halos" : "in the channels and halos"}] $limit]
  puts [format "FIGURE spare_reach_%s_um %.2f" $area $distance]
}
set farthest [um [tcl::mathfunc::max {*}[dict values $farthest]]]
puts [format "FIGURE spare_reach_max_um %.2f" $farthest]

# dont-touch
# Gates, buffers, ties and tie nets are kept from repair. The flops must stay
# free, because the tree builder stops on a flop kept from change.
set mark_faults {}
set marked 0
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {[$inst isDoNotTouch] == [is_flop $inst]} {
      lappend mark_faults "[$inst getName] [expr {[$inst isDoNotTouch] ? "dont-touch" : "free"}]"
    } else {
      incr marked
    }
  }
  set tie_net [$block findNet spare_[join $cluster _]_tie_low]
  if {$tie_net ne "NULL" && ![$tie_net isDoNotTouch]} {
    lappend mark_faults "[$tie_net getName] free"
  }
}
set text "$marked of $spare_count spares marked as planned, tie nets dont-touch"
if {[llength $mark_faults] > 0} {
  append text ", [llength $mark_faults] faults: [some $mark_faults]"
}
result dont-touch [expr {$spare_count > 0 && [llength $mark_faults] == 0}] $text

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
