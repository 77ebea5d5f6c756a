# 1,400 um2 of unconnected buffers, 7.1 points of the portrait's core and more than the
# window is wide, so that a layout anywhere inside the window ends above it
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
set core [$block getCoreArea]
for {set index 0} {$index * $cell_area < 1400} {incr index} {
  set buffer [odb::dbInst_create $block $master over_window_$index]
  $buffer setLocation [$core xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
}
