source [file join [file dirname [info script]] .. flow common.tcl]

# The platform's wire values first, as the layouts read here were made with them.
set estimates_from_extraction_rules 0
set step $::env(CORRELATION_STEP)
set account_out $::env(ACCOUNT_OUT)
set limit $::env(CORRELATION_LIMIT)
set rules $platform/rcx_patterns.rules
set estimates_file $account_out/estimates.tsv
file mkdir $account_out

proc fail {text} {
  puts "FAIL  correlation: $text"
  exit 1
}

proc def_components {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set names $name $master
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $channel
  if {[dict size $names] == 0} {
    fail "no components in $file"
  }
  return $names
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc load_names {net} {
  return [lsort [lmap iterm [load_iterms $net] {pin_name $iterm}]]
}

proc load_masters {net} {
  return [lmap iterm [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} [load_iterms $net]] {
    [[$iterm getInst] getMaster] getName
  }]
}

# worst load slew in ps and wire capacitance in fF
proc reading {net} {
  set worst 0.0
  foreach iterm [load_iterms $net] {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  set cap [expr {1e15 * [[sta::db_net_to_sta $net] wire_capacitance [sta::cmd_scene] max]}]
  return [list $worst $cap]
}

proc read_all {nets} {
  set result {}
  foreach net $nets {
    lappend result [reading $net]
  }
  return $result
}

# data pins over the limit and over the repair targets that the margins give
set thresholds [concat $limit [lmap margin $::env(CORRELATION_MARGINS) {expr {$limit * (1 - $margin / 100.0)}}]]
proc pins_over {} {
  set counts {}
  foreach threshold $::thresholds {
    set_max_transition $threshold [current_design]
    lappend counts [sta::max_slew_violation_count]
  }
  set_max_transition $::limit [current_design]
  return $counts
}

proc hpwl {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x0 eq ""} {
      lassign [list $x $x $y $y] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [microns [expr {$x1 - $x0 + $y1 - $y0}]]
}

if {$step eq "place"} {
  load_stage place
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

  # nets driven by the buffers and inverters that placement added
  set power [def_components $out/power.def]
  set nets {}
  set ports_only 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $power [$inst getName]] || ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [load_iterms [$iterm getNet]]] == 0} {
        incr ports_only
        continue
      }
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 0} {
    fail "no net driven by a buffer that placement added"
  }

  # as placement estimates, ideal clocks
  estimate_parasitics -placement
  set place_rc [read_all $nets]
  dict set over place_rc [pins_over]

  tee -variable route_log -quiet {global_route -allow_congestion}
  estimate_parasitics -global_routing
  set route_rc [read_all $nets]
  dict set over route_rc [pins_over]

  estimate_from_extraction_rules $rules
  estimate_parasitics -placement
  set place_rules [read_all $nets]
  dict set over place_rules [pins_over]
  estimate_parasitics -global_routing
  set route_rules [read_all $nets]
  dict set over route_rules [pins_over]

  set channel [open $account_out/estimates_over.tsv w]
  dict for {estimate counts} $over {
    puts $channel [join [concat $estimate $counts] \t]
  }
  close $channel

  set channel [open $estimates_file w]
  puts $channel [join {net driver driver_master loads load_masters hpwl place_rc place_rc_cap route_rc route_rc_cap place_rules place_rules_cap route_rules route_rules_cap} \t]
  foreach net $nets a $place_rc b $route_rc c $place_rules d $route_rules {
    set driver [driver_iterm $net]
    puts $channel [join [list [$net getName] [pin_name $driver] [[[$driver getInst] getMaster] getName] \
      [join [load_names $net] " "] [join [load_masters $net] " "] [format %.3f [hpwl $net]] \
      {*}[lmap value [concat $a $b $c $d] {format %.3f $value}]] \t]
  }
  close $channel
  puts "correlation: [llength $nets] nets of placement's buffers written to $estimates_file ($ports_only drive ports only and are left out)"
  exit 0
}

if {$step ne "final"} {
  fail "CORRELATION_STEP is $step, not place or final"
}

load_stage final
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# the placed estimates
if {[catch {open $estimates_file} channel]} {
  fail "cannot read $estimates_file: the place step runs first"
}
gets $channel header
set columns [split $header \t]
set placed {}
while {[gets $channel line] >= 0} {
  set row {}
  foreach column $columns value [split $line \t] {
    dict set row $column $value
  }
  dict set placed [dict get $row net] $row
}
close $channel

set over {}
if {[catch {open $account_out/estimates_over.tsv} channel]} {
  fail "cannot read $account_out/estimates_over.tsv: the place step runs first"
}
while {[gets $channel line] >= 0} {
  dict set over [lindex $line 0] [lrange $line 1 end]
}
close $channel

# nets with the same driver and loads in the routed layout
set matched {}
set same_masters {}
dict for {name row} $placed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || [pin_name $driver] ne [dict get $row driver] || [join [load_names $net] " "] ne [dict get $row loads]} {
    continue
  }
  lappend matched $net
  if {[[[$driver getInst] getMaster] getName] eq [dict get $row driver_master] && [join [load_masters $net] " "] eq [dict get $row load_masters]} {
    dict set same_masters $name 1
  }
}
if {[llength $matched] < 100} {
  fail "only [llength $matched] of [dict size $placed] nets kept their driver and loads"
}

# the same netlist estimated from its places, then extracted
estimate_parasitics -placement
set final_place_rc [read_all $matched]
dict set over final_place_rc [pins_over]
estimate_from_extraction_rules $rules
estimate_parasitics -placement
set final_place_rules [read_all $matched]
dict set over final_place_rules [pins_over]
extract_for_timing $rules
set routed [read_all $matched]
dict set over routed [pins_over]

# routed metal by layer, vias by their lower layer
proc wire_layers {net} {
  set lengths {}
  set vias {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr vias [[$via getBottomLayer] getName]
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [microns [$shape getLength]]
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
  }
  return [list $lengths $vias]
}

proc net_resistance {net} {
  set total 0.0
  foreach segment [$net getRSegs] {
    set total [expr {$total + [$segment getResistance]}]
  }
  return $total
}

proc main_layer {lengths} {
  set best ""
  set best_length -1
  dict for {layer length} $lengths {
    if {$length > $best_length} {
      set best $layer
      set best_length $length
    }
  }
  return $best
}

proc total {lengths} {
  return [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
}

# joined table
set estimates {place_rc route_rc place_rules route_rules final_place_rc final_place_rules}
set labels {
  place_rc "placement, platform RC"
  route_rc "global route, platform RC"
  place_rules "placement, extraction rules"
  route_rules "global route, extraction rules"
  final_place_rc "routed netlist placed, platform RC"
  final_place_rules "routed netlist placed, extraction rules"
}
set records {}
set channel [open $account_out/correlation.tsv w]
puts $channel [join [concat net length layer same_masters routed routed_cap $estimates] \t]
foreach net $matched fp $final_place_rc fr $final_place_rules ro $routed {
  set row [dict get $placed [$net getName]]
  lassign [wire_layers $net] lengths vias
  set record [dict create length [total $lengths] layer [main_layer $lengths] same [dict exists $same_masters [$net getName]] \
    routed [lindex $ro 0] routed_cap [lindex $ro 1] \
    place_rc [dict get $row place_rc] route_rc [dict get $row route_rc] \
    place_rules [dict get $row place_rules] route_rules [dict get $row route_rules] \
    final_place_rc [lindex $fp 0] final_place_rules [lindex $fr 0] \
    place_rc_cap [dict get $row place_rc_cap] final_place_rc_cap [lindex $fp 1] final_place_rules_cap [lindex $fr 1]]
  lappend records $record
  puts $channel [join [concat [$net getName] [format %.2f [dict get $record length]] [dict get $record layer] [dict get $record same] \
    [format %.2f [dict get $record routed]] [format %.3f [dict get $record routed_cap]] \
    [lmap estimate $estimates {format %.2f [dict get $record $estimate]}]] \t]
}
close $channel

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  return [list $mean [percentile $sorted 0.05] [percentile $sorted 0.25] [percentile $sorted 0.5] \
    [percentile $sorted 0.75] [percentile $sorted 0.95] [lindex $sorted end]]
}

proc select {records condition} {
  set result {}
  foreach record $records {
    if {[apply [list {record} $condition] $record]} {
      lappend result $record
    }
  }
  return $result
}

puts "correlation: [llength $matched] of [dict size $placed] nets of placement's buffers kept their driver and loads,\
  [dict size $same_masters] of them also their cell sizes; worst load slew at SS in ps, routed with extraction"
puts [format "\n  %-40s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s" "estimate minus routed" nets mean p5 p25 median p75 p95 max ratio "p90 r"]
foreach {subset condition} {all {expr 1} "same sizes" {dict get $record same}} {
  set chosen [select $records $condition]
  puts "  $subset ([llength $chosen] nets)"
  foreach estimate $estimates {
    set differences {}
    set ratios {}
    foreach record $chosen {
      lappend differences [expr {[dict get $record $estimate] - [dict get $record routed]}]
      if {[dict get $record $estimate] > 0} {
        lappend ratios [expr {[dict get $record routed] / [dict get $record $estimate]}]
      }
    }
    set ratios [lsort -real $ratios]
    puts [format "  %-40s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.3f %7.3f" [dict get $labels $estimate] [llength $differences] \
      {*}[summary $differences] [percentile $ratios 0.5] [percentile $ratios 0.9]]
  }
}

# by routed length and by main layer
# The placed estimates are compared on the nets whose cells kept their sizes,
# and the routed netlist's own estimate on every matched net.
proc median_ratio {records column} {
  return [percentile [lsort -real [lmap record $records {expr {[dict get $record routed] / max(1e-3, [dict get $record $column])}}]] 0.5]
}

set same_records [select $records {dict get $record same}]
foreach {title key bins} {
  "by routed length (um)" length {0 10 20 50 100 1e9}
  "by main routed layer" layer {M1 M2 M3 M4 M5 M6 M7}
} {
  puts [format "\n  %-12s %6s %8s %8s %8s %8s  %6s %8s %8s" $title nets routed placed ratio rules nets placed rules]
  set count [expr {$key eq "length" ? [llength $bins] - 1 : [llength $bins]}]
  for {set index 0} {$index < $count} {incr index} {
    if {$key eq "length"} {
      set low [lindex $bins $index]
      set high [lindex $bins $index+1]
      set label [expr {$high > 1e8 ? "$low+" : "$low-$high"}]
      set condition "expr {\[dict get \$record length\] >= $low && \[dict get \$record length\] < $high}"
    } else {
      set label [lindex $bins $index]
      set condition "expr {\[dict get \$record layer\] eq \"$label\"}"
    }
    set chosen [select $same_records $condition]
    set control [select $records $condition]
    if {[llength $control] == 0} {
      continue
    }
    if {[llength $chosen] > 0} {
      set medians [lmap column {routed place_rc} {percentile [lsort -real [lmap record $chosen {dict get $record $column}]] 0.5}]
      set placed_part [format "%6d %8.1f %8.1f %8.3f %8.3f" [llength $chosen] {*}$medians \
        [median_ratio $chosen place_rc] [median_ratio $chosen place_rules]]
    } else {
      set placed_part [format "%6d %8s %8s %8s %8s" 0 - - - -]
    }
    puts [format "  %-12s %s  %6d %8.3f %8.3f" $label $placed_part [llength $control] \
      [median_ratio $control final_place_rc] [median_ratio $control final_place_rules]]
  }
}
puts "  (routed and placed: median slews in ps; ratio: median of routed over estimate, first for the placed database's\
  estimate on nets whose cells kept their sizes, then for the routed netlist's own estimate from its places)"

# over the limit, every data pin of the layout
puts "\ndata pins of the whole layout over the limit and over the targets of its repair margins ($::env(CORRELATION_MARGINS) %)"
puts [format "  %-40s %s" "" [join [lmap threshold $thresholds {format "%7.1f ps" $threshold}] " "]]
dict set labels routed "routed, extraction"
foreach estimate [concat [lrange $estimates 0 3] routed [lrange $estimates 4 5]] {
  if {$estimate eq "routed"} {
    puts "  routed layout"
  }
  puts [format "  %-40s %s" [dict get $labels $estimate] [join [lmap count [dict get $over $estimate] {format "%10d" $count}] ""]]
}
puts "  (the first four read the placed database, the others the routed one)"

# The placement target that corresponds to the routed limit is read from
# nets slow enough for the wire to count.
puts "\nplacement slew that corresponds to $limit ps routed, from nets estimated at 30 ps or more (placed estimates on nets whose cells kept their sizes)"
foreach estimate {place_rc place_rules final_place_rc final_place_rules} {
  set pool [expr {[string match final_* $estimate] ? $records : $same_records}]
  set chosen [select $pool "expr {\[dict get \$record $estimate\] >= 30}"]
  if {[llength $chosen] < 20} {
    puts [format "  %-40s too few nets (%d)" [dict get $labels $estimate] [llength $chosen]]
    continue
  }
  set ratios [lsort -real [lmap record $chosen {expr {[dict get $record routed] / [dict get $record $estimate]}}]]
  set median [percentile $ratios 0.5]
  set high [percentile $ratios 0.95]
  set highest [lindex $ratios end]
  puts [format "  %-40s %5d nets, routed/estimate median %.3f, p95 %.3f, max %.3f: target %.1f ps (median), %.1f ps (p95), %.1f ps (max)" \
    [dict get $labels $estimate] [llength $chosen] $median $high $highest \
    [expr {$limit / $median}] [expr {$limit / $high}] [expr {$limit / $highest}]]
}

# wire resistance and capacitance per um by layer, fitted over every routed signal net
set layers {M1 M2 M3 M4 M5 M6 M7}
set cut_layers {M1 M2 M3 M4 M5 M6}
set terms [concat $layers [lmap layer $cut_layers {string cat via $layer}]]
set size [llength $terms]
for {set i 0} {$i < $size} {incr i} {
  for {set j 0} {$j < $size} {incr j} {
    set normal($i,$j) 0.0
  }
  set right_c($i) 0.0
  set right_r($i) 0.0
}
set fitted_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  lassign [wire_layers $net] lengths vias
  if {[total $lengths] < 2.0} {
    continue
  }
  set x {}
  foreach layer $layers {
    lappend x [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
  }
  foreach layer $cut_layers {
    lappend x [expr {[dict exists $vias $layer] ? double([dict get $vias $layer]) : 0.0}]
  }
  set cap [expr {[$net getTotalCapacitance]}]
  set resistance [net_resistance $net]
  for {set i 0} {$i < $size} {incr i} {
    set xi [lindex $x $i]
    if {$xi == 0} {
      continue
    }
    for {set j 0} {$j < $size} {incr j} {
      set normal($i,$j) [expr {$normal($i,$j) + $xi * [lindex $x $j]}]
    }
    set right_c($i) [expr {$right_c($i) + $xi * $cap}]
    set right_r($i) [expr {$right_r($i) + $xi * $resistance}]
  }
  incr fitted_nets
}

# least squares by Gaussian elimination, terms without data left at zero
proc solve {size normal_name right_name} {
  upvar $normal_name normal $right_name right
  set used {}
  for {set i 0} {$i < $size} {incr i} {
    if {$normal($i,$i) > 0} {
      lappend used $i
    }
  }
  set n [llength $used]
  for {set r 0} {$r < $n} {incr r} {
    for {set c 0} {$c < $n} {incr c} {
      set a($r,$c) $normal([lindex $used $r],[lindex $used $c])
    }
    set b($r) $right([lindex $used $r])
  }
  for {set k 0} {$k < $n} {incr k} {
    set pivot $k
    for {set r [expr {$k + 1}]} {$r < $n} {incr r} {
      if {abs($a($r,$k)) > abs($a($pivot,$k))} {
        set pivot $r
      }
    }
    if {$pivot != $k} {
      for {set c 0} {$c < $n} {incr c} {
        lassign [list $a($k,$c) $a($pivot,$c)] a($pivot,$c) a($k,$c)
      }
      lassign [list $b($k) $b($pivot)] b($pivot) b($k)
    }
    for {set r [expr {$k + 1}]} {$r < $n} {incr r} {
      set factor [expr {$a($r,$k) / $a($k,$k)}]
      for {set c $k} {$c < $n} {incr c} {
        set a($r,$c) [expr {$a($r,$c) - $factor * $a($k,$c)}]
      }
      set b($r) [expr {$b($r) - $factor * $b($k)}]
    }
  }
  for {set r [expr {$n - 1}]} {$r >= 0} {incr r -1} {
    set sum $b($r)
    for {set c [expr {$r + 1}]} {$c < $n} {incr c} {
      set sum [expr {$sum - $a($r,$c) * $solution($c)}]
    }
    set solution($r) [expr {$sum / $a($r,$r)}]
  }
  set result [lrepeat $size 0.0]
  for {set r 0} {$r < $n} {incr r} {
    lset result [lindex $used $r] $solution($r)
  }
  return $result
}

set fit_c [solve $size normal right_c]
set fit_r [solve $size normal right_r]

# the platform's figures, as its script sets them
set platform_rc {}
set channel [open $platform/setRC.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?} $line -> kind layer resistance cap]} {
    dict set platform_rc $layer [list [expr {1000 * $resistance}] [expr {$cap eq "" ? "" : $cap}]]
  } elseif {[regexp {^set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance cap]} {
    set signal_rc [list [expr {1000 * $resistance}] $cap]
  }
}
close $channel
if {![info exists signal_rc]} {
  fail "no set_wire_rc -signal line in $platform/setRC.tcl"
}

puts "\nwire resistance and capacitance by layer, fitted to the extraction over $fitted_nets routed signal nets"
puts [format "  %-8s %14s %14s %14s %14s" layer "R platform" "R extracted" "C platform" "C extracted"]
foreach layer $layers {
  set index [lsearch $terms $layer]
  lassign [expr {[dict exists $platform_rc $layer] ? [dict get $platform_rc $layer] : {{} {}}}] platform_r platform_c
  if {$normal($index,$index) == 0} {
    puts [format "  %-8s %14.2f %14s %14.4f %14s  (no routed wire)" $layer $platform_r - $platform_c -]
    continue
  }
  puts [format "  %-8s %14s %14.2f %14s %14.4f" $layer [expr {$platform_r eq "" ? "-" : [format %.2f $platform_r]}] \
    [lindex $fit_r $index] [expr {$platform_c eq "" ? "-" : [format %.4f $platform_c]}] [lindex $fit_c $index]]
}
foreach layer $cut_layers {
  set index [lsearch $terms via$layer]
  set via_name [dict get {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6} $layer]
  lassign [expr {[dict exists $platform_rc $via_name] ? [dict get $platform_rc $via_name] : {{} {}}}] platform_r
  puts [format "  %-8s %14s %14.2f %14s %14.4f" $via_name [expr {$platform_r eq "" ? "-" : [format %.2f $platform_r]}] \
    [lindex $fit_r $index] "" [lindex $fit_c $index]]
}
puts [format "  %-8s %14.2f %14s %14.4f  (placement estimate, every layer)" signal [lindex $signal_rc 0] "" [lindex $signal_rc 1]]
puts "  (R in ohm per um or per via, C in fF per um or per via)"

# wire capacitance of the matched nets
set ratios [lsort -real [lmap record $records {expr {[dict get $record routed_cap] / max(1e-6, [dict get $record final_place_rc_cap])}}]]
set rule_ratios [lsort -real [lmap record $records {expr {[dict get $record routed_cap] / max(1e-6, [dict get $record final_place_rules_cap])}}]]
puts [format "\nwire capacitance of the matched nets, extracted over the routed netlist's estimate from its places: median %.3f (p5 %.3f, p95 %.3f) with the platform RC, %.3f (p5 %.3f, p95 %.3f) with the rules" \
  [percentile $ratios 0.5] [percentile $ratios 0.05] [percentile $ratios 0.95] \
  [percentile $rule_ratios 0.5] [percentile $rule_ratios 0.05] [percentile $rule_ratios 0.95]]
puts "correlation: done"
