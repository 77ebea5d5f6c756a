source [file join [file dirname [info script]] .. flow common.tcl]

# The platform's wire values, as the layouts read here were placed with them.
set estimates_from_extraction_rules 0
load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set account_out $::env(ACCOUNT_OUT)
file mkdir $account_out

# A bad input from tests/cases edits the database here.
if {[info exists ::env(ACCOUNT_CASE)] && $::env(ACCOUNT_CASE) ne ""} {
  puts "case: $::env(ACCOUNT_CASE)"
  source $::env(ACCOUNT_CASE)
}

proc fail {text} {
  puts "FAIL  account: $text"
  exit 1
}

proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no library cell $name"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# kind of each library cell: macro, tap, fill or cell
set kinds {}
proc kind {name} {
  if {![dict exists $::kinds $name]} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      fail "no library cell $name"
    }
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      set kind fill
    } else {
      set kind cell
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

# stage databases
# The placed stage is taken from the database loaded here, the others from their DEF.
proc def_components {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set names {}
  set expected -1
  while {[gets $channel line] >= 0} {
    if {$expected < 0} {
      regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> expected
    } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set names $name $master
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $channel
  if {$expected < 0 || [dict size $names] != $expected} {
    fail "$file holds [dict size $names] components where its header gives $expected"
  }
  return $names
}

set stages {power place cts route final}
if {[file exists $out/route_eco.def]} {
  set stages {power place cts route route_eco final}
}
set components {}
foreach stage $stages {
  if {$stage eq "place"} {
    set names {}
    foreach inst [$block getInsts] {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
    dict set components place $names
  } else {
    dict set components $stage [def_components $out/$stage.def]
  }
}

proc totals {names} {
  set result {cell 0.0 tap 0.0 macro 0.0 fill 0.0 cells 0}
  dict for {name master} $names {
    set kind [kind $master]
    dict set result $kind [expr {[dict get $result $kind] + [master_area $master]}]
    if {$kind eq "cell"} {
      dict incr result cells
    }
  }
  return $result
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set point [expr {$core_area / 100.0}]
set reference_core [expr {[info exists ::env(ACCOUNT_REFERENCE_CORE)] && $::env(ACCOUNT_REFERENCE_CORE) ne "" ? $::env(ACCOUNT_REFERENCE_CORE) : $core_area}]
set reference_point [expr {$reference_core / 100.0}]

# logs
# The stage logs give what the databases cannot: global placement's own
# figures and the instances that each repair command resized.
proc log_lines {stage} {
  set file $::out/$stage.log
  if {[catch {open $file} channel]} {
    fail "cannot read $file"
  }
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# the value of the first or last line that matches
proc log_figure {stage pattern {which first}} {
  set found none
  foreach line [log_lines $stage] {
    if {[regexp $pattern $line -> value]} {
      set found $value
      if {$which eq "first"} {
        break
      }
    }
  }
  return $found
}

proc log_line {stage pattern} {
  foreach line [log_lines $stage] {
    if {[regexp $pattern $line -> value]} {
      return $value
    }
  }
  fail "no line '$pattern' in $::out/$stage.log"
}

set placement_repair [log_line place {GPL-1013\] Total timing-driven delta area:\s+([-0-9.]+)}]
set placement_start [log_line place {GPL-0018\] Movable instances area:\s+([0-9.]+)}]

# added cells by the step that names them
proc added_class {name master stage} {
  if {[regexp {^spare_[0-9]+_[0-9]+_} $name]} {
    return spares
  }
  if {[regexp {^TIE(HI|LO)} $master]} {
    return ties
  }
  if {[regexp {^rebuffer([0-9]+)$} $name -> number]} {
    if {$stage eq "place"} {
      return [expr {$number < $::first_port_buffer ? "placement" : "setup"}]
    }
    return setup
  }
  foreach {pattern class} {
    {^(input|output)[0-9]+$} ports
    {^(load_slew|wire|split|max_length|max_cap|fanout)[0-9]+$} design
    {^remap[0-9]+$} setup
    {^(clkbuf|clkinv|clkload|cts)} tree
    {_(clock|tap)_buffer$} macro_clock
    {(_delay_buffer[0-9]*|^late_capture_.*)$} tree
    {^hold[0-9]+$} hold
    {^scan_lockup$} lockup
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

# The resizer numbers its cells in one sequence, and global placement repairs
# before the ports are buffered.
set first_port_buffer ""
dict for {name master} [dict get $components place] {
  if {[regexp {^(input|output)([0-9]+)$} $name -> kind number] && ![dict exists [dict get $components power] $name]} {
    if {$first_port_buffer eq "" || $number < $first_port_buffer} {
      set first_port_buffer $number
    }
  }
}
if {$first_port_buffer eq ""} {
  fail "no port buffer added at placement"
}

# differences between two stages, cells only
proc stage_changes {before after stage} {
  set added {}
  set removed {count 0 area 0.0}
  set resized {count 0 up 0 down 0 vt 0 area 0.0 up_area 0.0 down_area 0.0}
  set unknown {}
  dict for {name master} $after {
    if {[kind $master] ne "cell"} {
      continue
    }
    if {![dict exists $before $name]} {
      set class [added_class $name $master $stage]
      if {$class eq ""} {
        lappend unknown "$name ($master)"
        continue
      }
      dict update added $class row {
        dict incr row count
        dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + [master_area $master]}]
      }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $master} {
      continue
    }
    set delta [expr {[master_area $master] - [master_area $old]}]
    dict incr resized count
    dict set resized area [expr {[dict get $resized area] + $delta}]
    if {abs($delta) < 1e-6} {
      dict incr resized vt
    } elseif {$delta > 0} {
      dict incr resized up
      dict set resized up_area [expr {[dict get $resized up_area] + $delta}]
    } else {
      dict incr resized down
      dict set resized down_area [expr {[dict get $resized down_area] + $delta}]
    }
  }
  dict for {name master} $before {
    if {[kind $master] eq "cell" && ![dict exists $after $name]} {
      dict incr removed count
      dict set removed area [expr {[dict get $removed area] - [master_area $master]}]
    }
  }
  foreach cell $unknown {
    puts "FAIL  account: $cell, added at $stage, has no known origin"
  }
  if {[llength $unknown] > 0} {
    fail "[llength $unknown] cells added at $stage have no known origin"
  }
  return [list $added $removed $resized]
}

proc added_row {added class} {
  if {![dict exists $added $class]} {
    return {0 0.0}
  }
  return [list [dict get $added $class count] [dict get $added $class area]]
}

# rows
set rows {}
proc row {key label count area {note ""}} {
  lappend ::rows [list $key $label $count $area $note]
}

set base [totals [dict get $components power]]
row base "synthesized netlist after scan swap (power)" [dict get $base cells] [dict get $base cell] \
  [format "taps %.1f, macros %.1f um2" [dict get $base tap] [dict get $base macro]]

lassign [stage_changes [dict get $components power] [dict get $components place] place] added removed resized
set stage_total [expr {[dict get [totals [dict get $components place]] cell] - [dict get $base cell]}]

# Global placement drops the synthesized buffers before it counts the area it repairs from.
set dropped [expr {$placement_start - [dict get $base cell]}]
row place:dropped "buffers dropped by global placement" "" $dropped \
  [format "the placer started from %.1f um2, the database holds %.1f um2" $placement_start [dict get $base cell]]
lassign [added_row $added placement] count area
row place:placement "global placement repair, its own total" $count $placement_repair \
  [format "in the database %d new buffers %.1f, %d removed %.1f, %d resized %+.1f (%d up, %d down, %d threshold only)" \
    $count $area [dict get $removed count] [dict get $removed area] [dict get $resized count] [dict get $resized area] \
    [dict get $resized up] [dict get $resized down] [dict get $resized vt]]
set placement_database [expr {$area + [dict get $removed area] + [dict get $resized area]}]
set explained [expr {$placement_repair + $dropped}]
foreach {class key label} {
  spares place:spares "spare cells"
  ports place:ports "port buffers"
  ties place:ties "tie copies"
  lockup place:lockup "scan lockup latch"
  design place:design "repair_design at placement, new cells"
  setup place:setup "setup repair at placement, new cells"
} {
  lassign [added_row $added $class] count area
  row $key $label $count $area
  set explained [expr {$explained + $area}]
}
set design_resized [log_figure place {RSZ-0039\] Resized ([0-9]+) instances}]
set setup_resized [log_figure place {RSZ-0051\] Resized ([0-9]+) instances}]
set setup_removed [log_figure place {RSZ-0059\] Removed ([0-9]+) buffers}]
row place:rest "resizing and removal after global placement" "" [expr {$stage_total - $explained}] \
  "the stage total less the rows above; log: repair_design resized $design_resized, setup repair resized $setup_resized and removed $setup_removed"

lassign [stage_changes [dict get $components place] [dict get $components cts] cts] added removed resized
foreach {class key label} {
  tree cts:tree "clock tree buffers"
  macro_clock cts:macro_clock "macro clock buffers"
  design cts:design "repair_design after the tree, new cells"
  setup cts:setup "setup repair after the tree, new cells"
} {
  lassign [added_row $added $class] count area
  row $key $label $count $area
}
set design_resized [log_figure cts {RSZ-0039\] Resized ([0-9]+) instances}]
set hold_resized [log_figure cts {RSZ-0132\] Resized ([0-9]+) instances} last]
row cts:resized "setup repair after the tree, resizing" [dict get $resized count] [dict get $resized area] \
  [format "%d up %+.1f, %d down %+.1f, %d threshold only; log: repair_design resized %s and hold repair %s of them" \
    [dict get $resized up] [dict get $resized up_area] [dict get $resized down] [dict get $resized down_area] \
    [dict get $resized vt] $design_resized $hold_resized]
row cts:removed "setup repair after the tree, removed cells" [dict get $removed count] [dict get $removed area]
lassign [added_row $added hold] count area
row cts:hold "hold repair at the tree" $count $area

lassign [stage_changes [dict get $components cts] [dict get $components route] route] added removed resized
foreach {class key label} {
  design route:design "repair_design on global routes, new cells"
  setup route:setup "setup repair on global routes, new cells"
  hold route:hold "hold repair on global routes"
} {
  lassign [added_row $added $class] count area
  row $key $label $count $area
}
set design_resized [log_figure route {RSZ-0039\] Resized ([0-9]+) instances}]
set setup_resized [log_figure route {RSZ-0051\] Resized ([0-9]+) instances}]
set hold_resized [log_figure route {RSZ-0132\] Resized ([0-9]+) instances} last]
row route:resized "resizing on global routes" [dict get $resized count] [dict get $resized area] \
  [format "%d up, %d down, %d threshold only; log: repair_design %s, setup repair %s, hold repair %s" \
    [dict get $resized up] [dict get $resized down] [dict get $resized vt] $design_resized $setup_resized $hold_resized]
row route:removed "removed on global routes" [dict get $removed count] [dict get $removed area]

# Detailed routing shares the route database with the repair before it, so
# its share is the routed cell area less the area that the log gives after repair.
set repaired [log_line route {^repaired: .* cell area ([0-9.]+) um2}]
set routed [format %.1f [dict get [totals [dict get $components route]] cell]]
row route:detailed "detailed routing" "" [expr {$routed - $repaired}] "log: $repaired um2 after repair, $routed um2 routed"

# the stages after detailed routing
set previous route
foreach {stage title} {route_eco "transition repair on the routed layout" final "final stage"} {
  if {$stage ni $stages} {
    continue
  }
  lassign [stage_changes [dict get $components $previous] [dict get $components $stage] $stage] added removed resized
  set changes [expr {[tcl::mathop::+ 0 {*}[lmap {class row} $added {dict get $row count}]] + [dict get $removed count] + [dict get $resized count]}]
  row $stage $title $changes [expr {[dict get [totals [dict get $components $stage]] cell] - [dict get [totals [dict get $components $previous]] cell]}]
  set previous $stage
}

# table
set final_totals [totals [dict get $components final]]
puts [format "account: %s, core %.1f um2 (1 point %.1f um2), reference core %.1f um2 (1 point %.1f um2)" \
  $out $core_area $point $reference_core $reference_point]
puts [format "\n  %-46s %7s %9s %7s %7s  %s" step cells um2 points ref note]
set channel [open $account_out/account.csv w]
puts $channel "key,step,cells,um2,points,reference_points"
set sum 0.0
foreach entry $rows {
  lassign $entry key label count area note
  if {$key ne "base"} {
    set sum [expr {$sum + $area}]
  }
  puts [format "  %-46s %7s %9.1f %7.2f %7.2f  %s" $label $count $area [expr {$area / $point}] [expr {$area / $reference_point}] $note]
  puts $channel [format "%s,\"%s\",%s,%.1f,%.2f,%.2f" $key $label $count $area [expr {$area / $point}] [expr {$area / $reference_point}]]
}
close $channel

# utilization by stage database, taps counted once
puts "\nutilization by stage: cells, taps and macros over the core"
foreach stage $stages {
  set stage_totals [totals [dict get $components $stage]]
  set used [expr {[dict get $stage_totals cell] + [dict get $stage_totals tap] + [dict get $stage_totals macro]}]
  puts [format "  %-6s %6d cells %8.1f um2, taps %5.1f, macros %6.1f, %5.2f%% of the core, %5.2f%% of the reference core" \
    $stage [dict get $stage_totals cells] [dict get $stage_totals cell] [dict get $stage_totals tap] [dict get $stage_totals macro] \
    [expr {100 * $used / $core_area}] [expr {100 * $used / $reference_core}]]
}
set growth [expr {[dict get $final_totals cell] - [dict get $base cell]}]
if {abs($growth - $sum) > 0.05 || abs([dict get $final_totals tap] - [dict get $base tap]) > 0.05} {
  fail [format "the rows sum to %.1f um2, the databases differ by %.1f um2 of cells and %.1f um2 of taps" \
    $sum $growth [expr {[dict get $final_totals tap] - [dict get $base tap]}]]
}
puts [format "account: the rows sum to the %.1f um2 that the databases add; global placement's repair with its dropped buffers %+.1f um2 by its log, %+.1f um2 by the database" \
  $growth [expr {$placement_repair + $dropped}] $placement_database]

# sizing after the tree by the macro inputs that the cells reach
# The cones are traced on the placed netlist, so cells that the tree stage
# added are left out.
set place_cells [dict get $components place]
set cts_cells [dict get $components cts]
set tree_changes {}
dict for {name master} $place_cells {
  if {[kind $master] ne "cell"} {
    continue
  }
  if {![dict exists $cts_cells $name]} {
    dict set tree_changes $name [expr {-[master_area $master]}]
  } elseif {[dict get $cts_cells $name] ne $master} {
    dict set tree_changes $name [expr {[master_area [dict get $cts_cells $name]] - [master_area $master]}]
  }
}
set cone_groups {
  "loop write data and mask" {u_loop[0-9]*} {^(wdata_in|wmask_in)}
  "loop other inputs" {u_loop[0-9]*} {^(waddr_in|wen_in|raddr_in|ren_in)}
  "history macros" {u_lht[0-9]*} {_in(\[|$)}
  "pattern macros" {u_pht[0-9]*} {_in(\[|$)}
  "queue macros" {u_queue_*} {_in(\[|$)}
}
set in_cones {}
puts "\nsizing and removal after the tree by the macro inputs that the cells reach"
foreach {label pattern pin_pattern} $cone_groups {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp $pin_pattern [[$iterm getMTerm] getName]]} {
          lappend pins [sta::db_to_sta_pin $iterm]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    fail "no input pins of $pattern match $pin_pattern"
  }
  set count 0
  set area 0.0
  foreach cell [get_fanin -to $pins -only_cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $tree_changes $name]} {
      incr count
      set area [expr {$area + [dict get $tree_changes $name]}]
      dict set in_cones $name 1
    }
  }
  puts [format "  %-28s %5d pins, %6d cells changed, %+7.1f um2" $label [llength $pins] $count $area]
}
set count 0
set area 0.0
dict for {name delta} $tree_changes {
  if {![dict exists $in_cones $name]} {
    incr count
    set area [expr {$area + $delta}]
  }
}
puts [format "  %-28s %5s       %6d cells changed, %+7.1f um2" "reaching no macro" "" $count $area]
puts [format "  (of %d cells resized or removed, %+.1f um2; a cell in several cones counts in each)" \
  [dict size $tree_changes] [tcl::mathop::+ 0.0 {*}[dict values $tree_changes]]]

# limits on the placement without placement's buffers and sizes
# Every buffer and inverter that placement added, but the port buffers, is
# taken out and its loads hung on the net above it, whatever the polarity,
# and every resized cell gets its synthesized size back. Slew and load do not
# depend on polarity, so the limits then read as the repair found them,
# on the final places.
set power [dict get $components power]
set removable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $power $name] || [kind $master] ne "cell" || ![regexp {^(BUF|INV|HB)} $master]} {
    continue
  }
  set class [added_class $name $master place]
  if {$class ni {placement design setup}} {
    continue
  }
  dict set removable $name [list $inst $class [master_area $master]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc root_net {inst} {
  set net [[input_iterm $inst] getNet]
  for {set steps 0} {$steps < 100} {incr steps} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![dict exists $::removable [$driver getName]]} {
      return $net
    }
    set net [[input_iterm $driver] getNet]
  }
  fail "no root above [$inst getName]"
}

# trees by root net
set trees {}
dict for {name entry} $removable {
  lassign $entry inst class area
  set root [root_net $inst]
  dict update trees [$root getName] tree {
    dict set tree net $root
    dict lappend tree cells $name
    dict set tree $class [expr {([dict exists $tree $class] ? [dict get $tree $class] : 0.0) + $area}]
  }
}

# resized cells
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $power $name]} {
    continue
  }
  set old [dict get $power $name]
  set master [[$inst getMaster] getName]
  if {$old ne $master && [kind $master] eq "cell"} {
    dict set resized_cells $name [expr {[master_area $master] - [master_area $old]}]
    $inst swapMaster [$db findMaster $old]
  }
}

# loads onto the root nets
# Placement keeps the port buffers from repair with dont_touch, which also
# keeps their pins on their nets.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
dict for {root tree} $trees {
  set net [dict get $tree net]
  foreach name [dict get $tree cells] {
    set output [[output_iterm [lindex [dict get $removable $name] 0]] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $removable [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
  }
}
set inner_nets {}
dict for {name entry} $removable {
  set inst [lindex $entry 0]
  set output [output_iterm $inst]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    dict set inner_nets [[$output getNet] getName] [$output getNet]
  }
  odb::dbInst_destroy $inst
}
dict for {name net} $inner_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement

# worst slew at the loads of a net, and their count
proc net_reading {net_name} {
  set worst 0.0
  set loads 0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      incr loads
    }
  }
  return [list $worst $loads]
}

set over_load_nets {}
tee -variable load_log -quiet {report_check_types -max_capacitance -max_fanout -violators}
foreach line [split $load_log \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
    if {$net ne ""} {
      dict set over_load_nets [string map {[ \\[ ] \\]} [get_full_name $net]] 1
    }
  }
}

set limits [expr {[info exists ::env(ACCOUNT_LIMITS)] ? $::env(ACCOUNT_LIMITS) : {75 100}}]
set readings {}
dict for {root tree} $trees {
  dict set readings $root [net_reading $root]
}
dict for {name delta} $resized_cells {
  set output [output_iterm [$block findInst $name]]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set net_name [[$output getNet] getName]
    if {![dict exists $readings $net_name]} {
      dict set readings $net_name [net_reading $net_name]
    }
  }
}

puts "\nwithout placement's repair, [dict size $trees] buffer trees ([dict size $removable] cells) taken out and [dict size $resized_cells] cells given their synthesized size back"
puts "  [dict size $over_load_nets] nets over a load or fanout limit"

proc class_area {tree classes} {
  set area 0.0
  foreach class $classes {
    if {[dict exists $tree $class]} {
      set area [expr {$area + [dict get $tree $class]}]
    }
  }
  return $area
}

set over_limit_area {}
puts [format "\n  %-6s %-18s %7s %9s %8s %9s %9s %11s" limit nets trees um2 resized um2 total "placement"]
foreach limit $limits {
  foreach side {over within} {
    set tree_count 0
    set tree_area 0.0
    set global_area 0.0
    foreach {root tree} $trees {
      lassign [dict get $readings $root] slew loads
      set is_over [expr {$slew > $limit || [dict exists $over_load_nets $root]}]
      if {($side eq "over") != $is_over} {
        continue
      }
      incr tree_count
      set tree_area [expr {$tree_area + [class_area $tree {placement design setup}]}]
      set global_area [expr {$global_area + [class_area $tree placement]}]
    }
    set resize_count 0
    set resize_area 0.0
    dict for {name delta} $resized_cells {
      set output [output_iterm [$block findInst $name]]
      set is_over 0
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set net_name [[$output getNet] getName]
        lassign [dict get $readings $net_name] slew loads
        set is_over [expr {$slew > $limit || [dict exists $over_load_nets $net_name]}]
      }
      if {($side eq "over") != $is_over} {
        continue
      }
      incr resize_count
      set resize_area [expr {$resize_area + $delta}]
    }
    puts [format "  %-6s %-18s %7d %9.1f %8d %9.1f %9.1f %11.1f" \
      $limit "$side the limit" $tree_count $tree_area $resize_count $resize_area [expr {$tree_area + $resize_area}] $global_area]
    if {$side eq "over"} {
      dict set over_limit_area $limit [expr {$tree_area + $resize_area}]
    }
  }
}
puts "  (trees: buffer trees of placement by their root net, resized: cells by their output net,\
  placement: the share of the trees' area that global placement's repair added)"

# where the nets over each limit are
# A net from a synthesized gate is named by the registers, macros and ports
# nearest behind that gate.
proc base_name {name} {
  return [regsub -all {\\?\[[0-9]+\\?\]|\$_.*$} $name {}]
}

proc port_behind {inst} {
  foreach bterm [[[input_iterm $inst] getNet] getBTerms] {
    return [base_name [$bterm getName]]
  }
  return ""
}

proc sources_behind {inst} {
  set level [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 12 && [llength $level] > 0} {incr depth} {
    set found {}
    set next {}
    foreach gate $level {
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          lappend found [base_name [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $seen [$driver getName]]} {
          continue
        }
        dict set seen [$driver getName] 1
        set name [$driver getName]
        if {[regexp {^input[0-9]+$} $name]} {
          lappend found [port_behind $driver]
        } elseif {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name] || [regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
          lappend next $driver
        } else {
          lappend found [base_name $name]
        }
      }
    }
    if {[llength $found] > 0} {
      set found [lsort -unique $found]
      if {[llength $found] > 2} {
        return "[join [lrange $found 0 1] {, }] and [expr {[llength $found] - 2}] more"
      }
      return [join $found {, }]
    }
    set level $next
  }
  return "gates"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc signal_of {net_name} {
  set net [$::block findNet $net_name]
  set driver [driver_of $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      return [base_name [$bterm getName]]
    }
    return none
  }
  set name [$driver getName]
  if {[regexp {^input[0-9]+$} $name]} {
    return [port_behind $driver]
  }
  if {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} {
    return "gates behind [sources_behind $driver]"
  }
  return [base_name $name]
}

foreach limit $limits {
  set groups {}
  set fanouts {}
  foreach {root tree} $trees {
    lassign [dict get $readings $root] slew loads
    if {$slew <= $limit && ![dict exists $over_load_nets $root]} {
      continue
    }
    set area [class_area $tree {placement design setup}]
    set signal [signal_of $root]
    dict update groups $signal row {
      dict incr row trees
      dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + $area}]
      dict set row loads [expr {([dict exists $row loads] ? [dict get $row loads] : 0) + $loads}]
    }
    set bin [expr {$loads <= 4 ? "1-4" : $loads <= 16 ? "5-16" : $loads <= 64 ? "17-64" : "65+"}]
    dict update fanouts $bin row {
      dict incr row trees
      dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + $area}]
    }
  }
  puts "\nbuffer trees on nets over $limit ps by fanout"
  foreach bin {1-4 5-16 17-64 65+} {
    if {[dict exists $fanouts $bin]} {
      puts [format "  %-6s %6d trees %8.1f um2" $bin [dict get $fanouts $bin trees] [dict get $fanouts $bin area]]
    }
  }
  puts "buffer trees on nets over $limit ps by the signal, largest area first"
  set shown 0
  foreach {signal row} [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {
    expr {[dict get $a area] < [dict get $b area] ? -1 : [dict get $a area] > [dict get $b area] ? 1 : 0}
  }}} $groups] {
    if {[incr shown] > 15} {
      break
    }
    puts [format "  %8.1f um2 %5d trees %6d loads  %s" [dict get $row area] [dict get $row trees] [dict get $row loads] $signal]
  }
}
# limit repair of the settled places
# The same netlist is repaired for transition and load on the final places,
# to the looser limit first and then to the tighter one.
proc cell_area_now {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[kind [$master getName]] eq "cell"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

set_dont_use $dont_use_cells
set unrepaired [cell_area_now]
puts "\nlimit repair of the netlist without placement's repair, on the final places"
foreach limit [lsort -real -decreasing $limits] {
  set_max_transition $limit [current_design]
  tee -variable repair_log -quiet repair_design
  estimate_parasitics -placement
  set now [cell_area_now]
  puts [format "  %-6s %+8.1f um2 against the netlist without repair, against placement's own trees and sizes on nets over %s ps %+.1f um2" \
    $limit [expr {$now - $unrepaired}] $limit [dict get $over_limit_area $limit]]
}
puts "account: done"
