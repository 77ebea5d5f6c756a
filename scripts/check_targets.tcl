set check_corners {SS FF}
source [file join [file dirname [info script]] load_layout.tcl]

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

# outline
# The outline is sized in steps of 2.16 um, which move the ratio by about 0.03 at this size,
# so 1.6:1 is held to within 0.05.
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set variant [expr {[info exists ::env(BPU_VARIANT)] ? $::env(BPU_VARIANT) : "a0"}]
if {$variant eq "portrait"} {
  set aspect [expr {$height / $width}]
  result outline [expr {$aspect >= 1.55 && $aspect <= 1.65}] \
    [format "die %.3f x %.3f um, height over width %.3f (window 1.55 to 1.65)" $width $height $aspect]
} else {
  set aspect [expr {$width / $height}]
  result outline [expr {$aspect >= 1.55 && $aspect <= 1.65}] \
    [format "die %.2f x %.2f um, %.3f:1 (window 1.55 to 1.65)" $width $height $aspect]
}

# cells, without fill and decap
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_buffers 0
set hold_area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    incr instances
    continue
  }
  switch [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + [area $master]}]
      continue
    }
  }
  incr instances
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  # Hold repair names each buffer it adds hold<N>, and no other step uses that name.
  if {[regexp {(^|[./])hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + [area $master]}]
  }
}

# utilization
# Repair and the clock tree add cells after the floorplan is sized for 53%, so the window is 3 points either side.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
# The speed grade keeps A0's outline, so its utilization is reported and has no window.
if {$variant eq "1066"} {
  puts [format "note  %-14s %.1f%% of %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2), A0's outline, no window" \
    utilization $utilization $core_area $cell_area $tap_area $macro_area]
} else {
  result utilization [expr {$utilization >= 50 && $utilization <= 56}] \
    [format "%.1f%% of %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2, window 50 to 56%%)" \
      $utilization $core_area $cell_area $tap_area $macro_area]
}

# portrait core
# The portrait's outline is capped at 20,920 um2 and sized on the floorplan grid. The window
# alone would pass a core cut short by a row, so the core must also be the largest that the
# grid allows under the cap and the ratio window.
if {$variant eq "portrait"} {
  set margin 2.16
  set largest 0.0
  for {set columns 200} {$columns <= 300} {incr columns} {
    for {set rows 60} {$rows <= 100} {incr rows} {
      set core_width [expr {$columns * 0.432}]
      set core_height [expr {$rows * 2.16}]
      set die_width [expr {$core_width + 2 * $margin}]
      set die_height [expr {$core_height + 2 * $margin}]
      set ratio [expr {$die_height / $die_width}]
      if {$die_width * $die_height <= 20920 && $ratio >= 1.55 && $ratio <= 1.65} {
        set largest [expr {max($largest, $core_width * $core_height)}]
      }
    }
  }
  result core [expr {abs($core_area - $largest) < 0.01}] \
    [format "%.1f um2, the largest core on the grid under the cap is %.1f um2" $core_area $largest]
}

# threshold voltage mix
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0}]
result slvt [expr {$cells > 0 && $slvt_share <= 25}] [format "%d of %d cells SLVT, %.1f%% (at most 25%%)" $slvt $cells $slvt_share]

# hold buffers
set hold_share [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 0}]
result hold-buffers [expr {$hold_share < 8}] \
  [format "%d buffers named hold<N>, %.1f um2, %.2f%% of %.0f um2 cell area (under 8%%)" $hold_buffers $hold_area $hold_share $cell_area]

# B0 headroom
# The speed grade is laid out at the B0 limits from the start, so it has no
# headroom to keep and the count is only reported.
# A hold endpoint counts when its slack at SS or FF is under 10 ps, which covers the 5 ps that
# B0 adds to the uncertainty with as much again to spare. A fix can take more than one cell, so
# the sum is held to half of the 4% of instances that B0 may change.
set b0_slew 75.0
set b0_hold_slack 10.0
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} {
    continue
  }
  if {[get_property $pin slew_max] > $b0_slew} {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      dict set slow_nets [get_full_name $net] 1
    }
  }
}
foreach port [get_ports *] {
  if {![get_property $port is_clock] && [get_property $port slew_max] > $b0_slew} {
    dict set slow_nets [get_full_name $port] 1
  }
}
set short_endpoints {}
foreach check_corner $check_corners {
  foreach path [find_timing_paths -path_delay min -corner $check_corner -slack_max $b0_hold_slack \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set short_endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
set headroom [expr {[dict size $slow_nets] + [dict size $short_endpoints]}]
set budget [expr {0.04 * $instances}]
set routed [expr {$routed_nets > 0.9 * [llength [$block getNets]]}]
if {$variant ne "a0"} {
  puts [format "note  %-14s %d nets over %.0f ps and %d hold endpoints under %.0f ps, kept for B0 on A0 only" \
    b0-headroom [dict size $slow_nets] $b0_slew [dict size $short_endpoints] $b0_hold_slack]
} else {
  result b0-headroom [expr {$routed && $headroom <= $budget / 2}] \
    [format "%d nets over %.0f ps and %d hold endpoints under %.0f ps, %d in all, %.2f%% of %d instances (at most half of the B0 budget of 4%%)%s" \
      [dict size $slow_nets] $b0_slew [dict size $short_endpoints] $b0_hold_slack $headroom [expr {100.0 * $headroom / $instances}] $instances \
      [expr {$routed ? "" : ", not a routed database"}]]
}

puts [format "FIGURE outline_aspect %.3f" $aspect]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE slvt_pct %.1f" $slvt_share]
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_share]
puts [format "FIGURE b0_headroom_count %d" $headroom]

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
