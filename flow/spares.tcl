set block [ord::get_db_block]
set db [ord::get_db]

# keep-out of the macros, their halos and their pin channels
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# rows by their lower edge, and the fixed cells in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] $row
}
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# the row segment at y that holds x, or NULL
proc row_at {x y} {
  if {![dict exists $::rows $y]} {
    return NULL
  }
  foreach row [dict get $::rows $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

set core [$block getCoreArea]
lassign $spare_tiles columns tile_rows
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_low_master [lsearch -inline -regexp [join $spare_rows] {^TIELO}]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# places of a cluster anchored at x y, packed from the left end of each of
# its rows and stepping past taps, or nothing where it meets the keep-out
proc cluster_places {x y} {
  global core site_width row_height spare_rows fixed keep_out db
  set base [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set places {}
  foreach cells $spare_rows offset {0 1} {
    set row_y [expr {$base + $offset * $row_height}]
    set width 0
    foreach {master count} $cells {
      incr width [expr {$count * [[$db findMaster $master] getWidth]}]
    }
    set left [expr {$x - $width / 2}]
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    set row [row_at $left $row_y]
    if {$row eq "NULL"} {
      return {}
    }
    set taps [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]
    foreach {master count} $cells {
      set cell_width [[$db findMaster $master] getWidth]
      for {set index 0} {$index < $count} {incr index} {
        foreach tap $taps {
          lassign $tap tap_left tap_right
          if {$left < $tap_right && $left + $cell_width > $tap_left} {
            set left $tap_right
          }
        }
        set right [expr {$left + $cell_width}]
        if {[row_at $left $row_y] ne $row || $right > [[$row getBBox] xMax] ||
            [overlaps $left $row_y $right [expr {$row_y + $row_height}] $keep_out]} {
          return {}
        }
        lappend places [list $master $left $row_y [$row getOrient]]
        set left $right
      }
    }
  }
  return $places
}

set clusters 0
set spare_cells 0
set spare_area 0.0
set moved {}
set dropped {}
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set tile_left [expr {[$core xMin] + $column * $tile_width}]
    set tile_bottom [expr {[$core yMin] + $tile_row * $tile_height}]
    set x [expr {round($tile_left + 0.5 * $tile_width)}]
    set y [expr {round($tile_bottom + 0.5 * $tile_height)}]

    # A tile whose centre lies in the keep-out takes the nearest free point
    # inside it, on the site and row grid.
    set places [cluster_places $x $y]
    if {[llength $places] == 0} {
      set candidates {}
      set step [expr {8 * $site_width}]
      for {set candidate_y [expr {round($tile_bottom)}]} {$candidate_y < $tile_bottom + $tile_height} {incr candidate_y $row_height} {
        for {set candidate_x [expr {round($tile_left)}]} {$candidate_x < $tile_left + $tile_width} {incr candidate_x $step} {
          lappend candidates [list [expr {hypot($candidate_x - $x, $candidate_y - $y)}] $candidate_x $candidate_y]
        }
      }
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance candidate_x candidate_y
        set places [cluster_places $candidate_x $candidate_y]
        if {[llength $places] > 0} {
          lappend moved [format "%d,%d by %.1f um" $column $tile_row [microns [expr {round($distance)}]]]
          set x $candidate_x
          set y $candidate_y
          break
        }
      }
    }
    if {[llength $places] == 0} {
      lappend dropped "$column,$tile_row"
      continue
    }

    # inputs on the cluster's tie-low cell, outputs open
    set prefix spare_${column}_${tile_row}
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    set counts {}
    foreach place $places {
      lassign $place master left row_y orient
      set kind [string tolower [lindex [split $master _] 0]]
      dict incr counts $kind
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_[dict get $counts $kind]]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      foreach {name value} [list anchor_x $x anchor_y $y place_x $left place_y $row_y] {
        odb::dbIntProperty_create $inst spare_$name $value
      }
      if {$master eq $tie_low_master} {
        [$inst findITerm L] connect $tie_net
      } elseif {[string match SDFH* $master]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }

      # The flops stay free for the tree builder, which stops on a cell kept
      # from change.
      if {![string match SDFH* $master]} {
        $inst setDoNotTouch 1
      }
      dict lappend fixed $row_y [list $left [expr {$left + [[$db findMaster $master] getWidth]}]]
      incr spare_cells
      set spare_area [expr {$spare_area + [microns [[$db findMaster $master] getWidth]] * [microns $row_height]}]
    }
    $tie_net setDoNotTouch 1
    incr clusters
  }
}
puts [format "spares: %d clusters of %d tiles, %d cells, %.1f um2" $clusters [expr {$columns * $tile_rows}] $spare_cells $spare_area]
puts "spares: clusters moved off the tile centre: [join $moved {, }]"
puts "spares: tiles without a cluster: [join $dropped { }]"
