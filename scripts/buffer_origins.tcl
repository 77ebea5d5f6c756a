set check_corners SS
source [file join [file dirname [info script]] load_layout.tcl]

set worst_paths [expr {[info exists ::env(ORIGINS_PATHS)] ? $::env(ORIGINS_PATHS) : 100}]
set largest_groups [expr {[info exists ::env(ORIGINS_GROUPS)] ? $::env(ORIGINS_GROUPS) : 15}]
set unplaced 0

# stage databases
# Cells are dated by the first stage database of the layout folder that holds them,
# so every stage before the one read must have its DEF there.
set folder [file dirname $::env(CHECK_DEF)]
set layout_stage [file rootname [file tail $::env(CHECK_DEF)]]
set later_stages {place cts route final}
if {$layout_stage ni $later_stages} {
  puts "FAIL  origins: $::env(CHECK_DEF) is not a stage database (one of $later_stages)"
  exit 1
}

proc def_components {file} {
  if {[catch {open $file} channel]} {
    puts "FAIL  origins: cannot read $file"
    exit 1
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
    puts "FAIL  origins: $file holds [dict size $names] components where its header gives $expected"
    exit 1
  }
  return $names
}

set baseline ""
foreach stage {setup floorplan power} {
  if {[file exists $folder/$stage.def]} {
    set baseline $stage
    break
  }
}
if {$baseline eq ""} {
  puts "FAIL  origins: no database before placement (setup, floorplan or power) in $folder"
  exit 1
}
set synthesized [def_components $folder/$baseline.def]
set stage_cells {}
foreach stage [lrange $later_stages 0 [lsearch $later_stages $layout_stage]-1] {
  if {![file exists $folder/$stage.def]} {
    puts "FAIL  origins: $folder/$stage.def is missing, so cells added there cannot be dated"
    exit 1
  }
  dict set stage_cells $stage [def_components $folder/$stage.def]
}
puts "stages: $baseline, [join [concat [dict keys $stage_cells] $layout_stage] {, }] in $folder"

# added cells
proc first_stage {name} {
  foreach {stage cells} $::stage_cells {
    if {[dict exists $cells $name]} {
      return $stage
    }
  }
  return $::layout_stage
}

set added {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  if {[dict exists $synthesized [$inst getName]]} {
    incr kept
  } else {
    dict set added [$inst getName] [list $inst [first_stage [$inst getName]]]
  }
}

# The resizer numbers its cells in one sequence through a session, so a rebuffer
# numbered below the first port buffer comes from timing-driven global placement,
# which runs before the ports are buffered.
set first_port_buffer ""
dict for {name entry} $added {
  if {[lindex $entry 1] eq "place" && [regexp {^(input|output)([0-9]+)$} $name -> kind number]} {
    if {$first_port_buffer eq "" || $number < $first_port_buffer} {
      set first_port_buffer $number
    }
  }
}

set origins {
  "timing-driven placement"
  "port buffers"
  "limit repair"
  "setup repair"
  "tie copies"
  "restructured logic"
  "clock tree"
  "hold repair"
  "scan lockup"
}

proc origin {name master stage} {
  if {[regexp {^TIE(HI|LO)} $master]} {
    return "tie copies"
  }
  if {[regexp {^rebuffer([0-9]+)$} $name -> number]} {
    # behind the tree, hold repair also rebuffers for setup
    if {$stage ne "place"} {
      return "setup repair"
    }
    if {$::first_port_buffer eq ""} {
      return ""
    }
    return [expr {$number < $::first_port_buffer ? "timing-driven placement" : "setup repair"}]
  }
  foreach {pattern result} {
    {^(input|output)[0-9]+$} "port buffers"
    {^(load_slew|wire|split|max_length|max_cap|fanout)[0-9]+$} "limit repair"
    {^remap[0-9]+$} "restructured logic"
    {^(clkbuf|clkinv|clkload|cts|late_capture_)|_(clock|tap|delay)_buffer[0-9]*$} "clock tree"
    {^hold[0-9]+$} "hold repair"
    {^scan_lockup$} "scan lockup"
  } {
    if {[regexp $pattern $name]} {
      return $result
    }
  }
  return ""
}

proc cell_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

set buffers {}
dict for {name entry} $added {
  lassign $entry inst stage
  set master [$inst getMaster]
  set found [origin $name [$master getName] $stage]
  if {$found eq ""} {
    puts "FAIL  origins: $name ([$master getName]), added at $stage, has no known origin"
    incr unplaced
    dict unset added $name
    continue
  }
  dict set added $name [list $inst $stage $found]
  if {[is_buffer [$master getName]]} {
    dict set buffers $name 1
  }
}

# by origin
puts "\nadded cells by origin (area in um2)"
puts [format "  %-6s %-24s %8s %10s %7s %9s" stage origin buffers inverters other area]
set total_buffers 0
set total_area 0.0
foreach stage $later_stages {
  foreach wanted $origins {
    set counts {buffers 0 inverters 0 other 0}
    set area 0.0
    dict for {name entry} $added {
      lassign $entry inst cell_stage found
      if {$cell_stage ne $stage || $found ne $wanted} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {![is_buffer $master_name]} {
        dict incr counts other
      } elseif {[string match INV* $master_name] || [string match CKINV* $master_name]} {
        dict incr counts inverters
      } else {
        dict incr counts buffers
      }
      set area [expr {$area + [cell_area [$inst getMaster]]}]
    }
    if {[dict get $counts buffers] + [dict get $counts inverters] + [dict get $counts other] == 0} {
      continue
    }
    puts [format "  %-6s %-24s %8d %10d %7d %9.1f" $stage $wanted \
      [dict get $counts buffers] [dict get $counts inverters] [dict get $counts other] $area]
    incr total_buffers [expr {[dict get $counts buffers] + [dict get $counts inverters]}]
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "  %d buffers and inverters and %d other cells added, %.1f um2, beside %d synthesized cells kept" \
  $total_buffers [expr {[dict size $added] - $total_buffers}] $total_area $kept]

# blocks
# Synthesis flattens the design and names its gates _N_, so a gate is given the block of
# the nearest named registers, macros or ports that it feeds.
proc named_block {inst} {
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name] || [dict exists $::buffers $name]} {
    return ""
  }
  if {[regexp {^([^.]+)\.} $name -> top]} {
    return [regsub {[0-9]+$} $top {}]
  }
  if {[dict exists $::added $name]} {
    return ""
  }
  return top
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result [$iterm getInst]
    }
  }
  return $result
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set gate_blocks {}
proc gate_block {start} {
  if {[dict exists $::gate_blocks [$start getName]]} {
    return [dict get $::gate_blocks [$start getName]]
  }
  set level [list $start]
  set seen [dict create [$start getName] 1]
  set result none
  for {set depth 0} {$depth < 40 && [llength $level] > 0} {incr depth} {
    set found {}
    set next {}
    foreach inst $level {
      foreach net [output_nets $inst] {
        if {[llength [$net getBTerms]] > 0} {
          dict incr found ports
        }
        foreach load [loads $net] {
          if {[dict exists $seen [$load getName]]} {
            continue
          }
          dict set seen [$load getName] 1
          set block [named_block $load]
          if {$block ne ""} {
            dict incr found $block
          } else {
            lappend next $load
          }
        }
      }
    }
    if {[dict size $found] > 0} {
      set result [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $found]] 0]
      break
    }
    set level $next
  }
  dict set ::gate_blocks [$start getName] $result
  return $result
}

# leaf loads of a net by block, through the added buffers and inverters behind it
set net_leaves {}
proc leaves {net} {
  set key [$net getName]
  if {[dict exists $::net_leaves $key]} {
    return [dict get $::net_leaves $key]
  }
  set result {}
  if {[llength [$net getBTerms]] > 0} {
    dict incr result ports [llength [$net getBTerms]]
  }
  foreach load [loads $net] {
    if {[dict exists $::buffers [$load getName]]} {
      foreach out [output_nets $load] {
        dict for {block count} [leaves $out] {
          dict incr result $block $count
        }
      }
      continue
    }
    set block [named_block $load]
    if {$block eq ""} {
      set block [gate_block $load]
    }
    dict incr result $block
  }
  dict set ::net_leaves $key $result
  return $result
}

proc main_block {counts} {
  if {[dict size $counts] == 0} {
    return none
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
}

set block_table {}
dict for {name value} $buffers {
  lassign [dict get $added $name] inst stage found
  set load_block none
  foreach net [output_nets $inst] {
    set load_block [main_block [leaves $net]]
  }
  dict set added $name [list $inst $stage $found $load_block]
  dict update block_table $load_block row {
    dict incr row cells
    dict incr row $found
    dict set row area [expr {([dict exists $row area] ? [dict get $row area] : 0.0) + [cell_area [$inst getMaster]]}]
  }
}

set shown {}
foreach wanted $origins {
  dict for {block_name row} $block_table {
    if {[dict exists $row $wanted] && $wanted ni $shown} {
      lappend shown $wanted
    }
  }
}
puts "\nadded buffers and inverters by the block of the loads they drive"
set header [format "  %-16s %7s %8s" block cells area]
foreach wanted $shown {
  append header [format " %12s" [lindex $wanted 0]]
}
puts $header
foreach {block_name row} [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr {[dict get $a cells] - [dict get $b cells]}}}} $block_table] {
  set line [format "  %-16s %7d %8.1f" $block_name [dict get $row cells] [dict get $row area]]
  foreach wanted $shown {
    append line [format " %12d" [expr {[dict exists $row $wanted] ? [dict get $row $wanted] : 0}]]
  }
  puts $line
}

# buffer trees
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set trees {}
dict for {name value} $buffers {
  set inst [lindex [dict get $added $name] 0]
  set net [input_net $inst]
  for {set steps 0} {$net ne "" && $steps < 200} {incr steps} {
    set source [driver $net]
    if {$source eq "" || ![dict exists $buffers [$source getName]]} {
      break
    }
    set net [input_net $source]
  }
  if {$net eq ""} {
    continue
  }
  dict lappend trees [$net getName] $name
}

# the nearest named registers, macros or ports behind a gate
proc sources {inst} {
  set level [list $inst]
  set seen {}
  for {set depth 0} {$depth < 40 && [llength $level] > 0} {incr depth} {
    set found {}
    set next {}
    foreach gate $level {
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          lappend found [regsub {\[[0-9]+\]$} [$bterm getName] {}]
        }
        set up [driver $net]
        if {$up eq "" || [dict exists $seen [$up getName]]} {
          continue
        }
        dict set seen [$up getName] 1
        if {[named_block $up] ne ""} {
          lappend found [regsub -all {\\\[[0-9]+\\\]|\$_.*$} [$up getName] {}]
        } else {
          lappend next $up
        }
      }
    }
    if {[llength $found] > 0} {
      return [lsort -unique $found]
    }
    set level $next
  }
  return {}
}

# Trees are grouped by the named registers, macros or ports behind their root, so that
# the 38 copies of one queue entry signal count together.
set groups {}
dict for {net names} $trees {
  set net_object [$block findNet $net]
  set source [driver $net_object]
  if {$source eq ""} {
    set signal [lmap bterm [$net_object getBTerms] {$bterm getName}]
  } elseif {[named_block $source] ne ""} {
    set signal [list [regsub -all {\\\[[0-9]+\\\]|\$_.*$} [$source getName] {}]]
  } else {
    set signal [sources $source]
  }
  if {[llength $signal] > 3} {
    set others [expr {[llength $signal] - 3}]
    set signal [lrange $signal 0 2]
    lappend signal "and $others more"
  }
  set signal [join $signal {, }]
  set counts [leaves $net_object]
  dict update groups $signal row {
    dict incr row buffers [llength $names]
    foreach name $names {
      dict incr row origin:[lindex [dict get $added $name] 2]
    }
    dict incr row nets
    dict incr row loads [tcl::mathop::+ 0 {*}[dict values $counts]]
    dict for {block_name count} $counts {
      dict incr row block:$block_name $count
    }
  }
}

puts "\nadded buffers and inverters by the signal they carry, largest first"
set header [format "  %7s" buffers]
foreach wanted $shown {
  append header [format " %12s" [lindex $wanted 0]]
}
puts [format "%s %5s %7s  %-16s %s" $header nets loads block "nearest named sources"]
set shown_groups 0
foreach {signal row} [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr {[dict get $a buffers] - [dict get $b buffers]}}}} $groups] {
  if {[incr shown_groups] > $largest_groups} {
    break
  }
  set blocks {}
  dict for {key count} $row {
    if {[string match block:* $key]} {
      dict set blocks [string range $key 6 end] $count
    }
  }
  set line [format "  %7d" [dict get $row buffers]]
  foreach wanted $shown {
    append line [format " %12d" [expr {[dict exists $row origin:$wanted] ? [dict get $row origin:$wanted] : 0}]]
  }
  puts [format "%s %5d %7d  %-16s %s" $line [dict get $row nets] [dict get $row loads] [main_block $blocks] $signal]
}

# worst setup paths
# Before the tree is built the clocks are taken as ideal, as placement times them.
if {!$clock_tree_built} {
  unset_propagated_clock [all_clocks]
}
set ends [find_timing_paths -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 $worst_paths-1]
set on_paths {}
set paths_with_added 0
foreach end $ends {
  set with_added 0
  set start [get_full_name [$end startpoint]]
  # the pins run back from the endpoint, and past the startpoint into the launch clock
  foreach pin [[$end path] pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $added $name]} {
      dict set on_paths $name [lindex [dict get $added $name] 2]
      set with_added 1
    }
  }
  incr paths_with_added $with_added
}
if {[llength $ends] > 0} {
  set slack_range [format "%.1f to %.1f ps" [expr {1e12 * [[lindex $ends 0] slack]}] [expr {1e12 * [[lindex $ends end] slack]}]]
} else {
  set slack_range "none"
}
puts "\nworst [llength $ends] setup endpoints at [lindex $check_corners 0] (slack $slack_range): $paths_with_added data paths pass added cells"
foreach wanted $origins {
  set count 0
  dict for {name found} $on_paths {
    if {$found eq $wanted} {
      incr count
    }
  }
  if {$count > 0} {
    puts [format "  %-24s %5d cells" $wanted $count]
  }
}

if {$unplaced > 0} {
  puts "FAIL  origins: $unplaced added cells have no known origin"
  exit 1
}
puts "origins: every added cell has a known origin"
