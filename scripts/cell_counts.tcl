# standard cells of one database by origin, from the names that each step gives
# its cells; taps, fill and macros are counted apart
read_db $::env(COUNT_DB)

set groups {
  port {^(input|output)[0-9]+$}
  repair {^(rebuffer|load_slew|wire|split|max_length|max_cap|fanout)[0-9_]*$}
  restructured {^remap[0-9_]*$}
  clock {^(clkbuf|clkinv|clkload|cts|reg_clk_delay_buffer)}
  hold {^hold[0-9_]*$}
  lockup {^scan_lockup$}
}
set counts [dict create synthesized 0 port 0 repair 0 restructured 0 clock 0 hold 0 lockup 0 taps 0 fill 0 macros 0]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict incr counts fill
  } else {
    set group synthesized
    foreach {candidate pattern} $groups {
      if {[regexp $pattern $name]} {
        set group $candidate
        break
      }
    }
    dict incr counts $group
  }
}

set cells 0
foreach group {synthesized port repair restructured clock hold lockup} {
  incr cells [dict get $counts $group]
}
puts "cells: $::env(COUNT_STAGE) $cells standard cells, [join [lmap {group count} $counts {list $group $count}] {, }]"
