source [file join [file dirname [info script]] common.tcl]
load_stage setup
set block [ord::get_db_block]
set db [ord::get_db]

# cell area with scan twins
set scan_twin {}
foreach {plain scan} $scan_flop_map {
  dict set scan_twin $plain $scan
}
set measured_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} [$master getName] -> plain vt]} {
    set twin [$db findMaster [dict get $scan_twin $plain]_ASAP7_75t_$vt]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set measured_area [expr {$measured_area + $area}]
}
if {$cell_area eq ""} {
  set cell_area $measured_area
}
puts [format "floorplan: cells %.1f um2 (netlist %.1f with scan flops), macros %.1f um2" $cell_area $measured_area $macro_area]

# outline
# A derivative that fills a given slot names its core size on the grid instead.
if {[info exists core_size] && $core_size ne ""} {
  lassign $core_size core_width core_height
  if {abs($core_width / $x_grid - round($core_width / $x_grid)) > 1e-6 || abs($core_height / $y_grid - round($core_height / $y_grid)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is off the $x_grid x $y_grid um grid"
  }
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {$y_grid * round(sqrt($core_area / $aspect_ratio) / $y_grid)}]
  set core_width [expr {$x_grid * round($core_area / $core_height / $x_grid)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set core_middle_x [expr {$core_margin + $core_width / 2}]
set core_middle_y [expr {$core_margin + $core_height / 2}]
set pin_side_of {R0 west MX west MY east R180 east}

foreach {name anchor dx dy orient side} $macro_places {
  set inst [find_macro $name]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  switch $anchor {
    nw {set x [expr {$core_left + $dx}]; set y [expr {$core_top - $dy - $height}]}
    ne {set x [expr {$core_right - $dx - $width}]; set y [expr {$core_top - $dy - $height}]}
    sw {set x [expr {$core_left + $dx}]; set y [expr {$core_bottom + $dy}]}
    se {set x [expr {$core_right - $dx - $width}]; set y [expr {$core_bottom + $dy}]}
    n {set x [expr {$core_middle_x + $dx}]; set y [expr {$core_top - $dy - $height}]}
    s {set x [expr {$core_middle_x + $dx}]; set y [expr {$core_bottom + $dy}]}
    e {set x [expr {$core_right - $dx - $width}]; set y [expr {$core_middle_y + $dy}]}
    w {set x [expr {$core_left + $dx}]; set y [expr {$core_middle_y + $dy}]}
  }
  if {[dict get $pin_side_of $orient] ne $side} {
    error "macro $name: orientation $orient puts its pins on the [dict get $pin_side_of $orient] side, not $side"
  }

  # Round towards the anchor edge so that flush macros stay inside the core.
  # The x grid is a multiple of the site width and the M5 pitch, and the y
  # grid keeps the M4 pins on their tracks.
  set x [expr {$x_grid * (($anchor in {ne e se}) ? floor(($x + 1e-6) / $x_grid) : ceil(($x - 1e-6) / $x_grid))}]
  set y [expr {$y_grid_macro * (($anchor in {nw n ne}) ? floor(($y + 1e-6) / $y_grid_macro) : ceil(($y - 1e-6) / $y_grid_macro))}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

  # A macro flipped in y puts its pins half a track pitch off the M4 tracks,
  # where the router finds no access point. It is moved onto a track away
  # from its anchor edge, at least one pitch, because a gap of half a pitch
  # to a macro that it abuts breaks M4 spacing between their edge shapes.
  set pin_box [[$inst findITerm rclk] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tracks [[$block findTrackGrid [[$db getTech] findLayer $horizontal_pin_layer]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set shift {}
  foreach track $tracks {
    set step [expr {$track - $pin_y}]
    if {$step != 0 && abs($step) < $pitch} {
      continue
    }
    if {($anchor in {nw n ne}) ? $step <= 0 : $step >= 0} {
      if {$shift eq "" || abs($step) < abs($shift)} {
        set shift $step
      }
    }
  }
  if {$shift != 0} {
    set y [expr {$y + [microns $shift]}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }

  # The 128x64 supply stripes end 48 nm from the pin edge. On a west-facing
  # macro the grid puts an M5 track over the middle of each pin, and a via
  # there touches the stripes. Such a macro is moved so that the nearest M5
  # track lies 4 nm outside its pins, as on the east-facing ones.
  if {$side eq "west"} {
    set tracks [[$block findTrackGrid [[$db getTech] findLayer $vertical_pin_layer]] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set offset [expr {([dbu $x] - [lindex $tracks 0] - [dbu 0.004]) % $pitch}]
    if {$offset != 0} {
      set step [expr {$anchor in {ne e se} ? -$offset : $pitch - $offset}]
      set x [expr {$x + [microns $step]}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    }
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-14s %-5s at %8.3f %8.3f, pins %s" $name $orient $x $y $side]
}

# pin channels
# Soft blockages keep the global placer out of the channels, and the
# detailed placer still accepts the fixed taps and end caps under them.
# DEF has no blockage that is both soft and partial.
set row_end_gap 1.0
foreach {name anchor dx dy orient side} $macro_places {
  set box [[find_macro $name] getBBox]
  set x1 [microns [$box xMin]]
  set x2 [microns [$box xMax]]
  if {$side eq "east"} {
    set left [expr {$x2 + $macro_halo + $row_end_gap}]
    set right [expr {$x2 + $pin_channel}]
  } else {
    set left [expr {$x1 - $pin_channel}]
    set right [expr {$x1 - $macro_halo - $row_end_gap}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $left] [$box yMin] [dbu $right] [$box yMax]]
  $blockage setSoft
}

# pins
# A speed grade takes its pins from the layout whose place it takes, so that it
# fits the same place in the core.
if {[info exists pin_source] && $pin_source ne ""} {
  set source_def [open $pin_source]
  set text [read $source_def]
  close $source_def
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pin_text]} {
    error "floorplan: no PINS section in $pin_source"
  }
  set copied 0
  foreach entry [split $pin_text ";"] {
    if {![regexp {^\s*- (\S+)} $entry -> name]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> layer x1 y1 x2 y2 x y]} {
      error "floorplan: unread pin $name in $pin_source"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin $name of $pin_source is not a port of this design"
    }
    place_pin -pin_name $name -layer $layer -location [list [microns [expr {$x + ($x1 + $x2) / 2}]] [microns [expr {$y + ($y1 + $y2) / 2}]]] \
      -pin_size [list [microns [expr {$x2 - $x1}]] [microns [expr {$y2 - $y1}]]]
    incr copied
  }
  if {$copied != $pin_count || $copied != [llength [$block getBTerms]]} {
    error "floorplan: $copied pins copied, $pin_count in $pin_source, [llength [$block getBTerms]] ports"
  }
  puts "floorplan: $copied pins copied from $pin_source"
} else {
  set_io_pin_constraint -region top:[expr {$core_middle_x - $clock_pin_window}]-[expr {$core_middle_x + $clock_pin_window}] -pin_names clk
  foreach {edge names from to} $pin_groups {
    set ports {}
    foreach pattern $names {
      foreach port [get_ports $pattern] {
        lappend ports [get_full_name $port]
      }
    }
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set side [dict get {north top south bottom east right west left} $edge]
    set_io_pin_constraint -region $side:[expr {$from * $length}]-[expr {$to * $length}] -pin_names $ports
    set_io_pin_constraint -group -order -pin_names $ports
  }
  place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
}

# rows and taps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# clock gate flavour
if {[info exists clock_gate_flavour]} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt] && $vt ne $clock_gate_flavour} {
      $inst swapMaster [$db findMaster ${size}_ASAP7_75t_$clock_gate_flavour]
      incr swapped
    }
  }
  puts "floorplan: $swapped clock gates swapped to ${size}_ASAP7_75t_$clock_gate_flavour"
}

global_connect
save_stage floorplan
