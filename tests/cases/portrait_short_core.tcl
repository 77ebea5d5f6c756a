# the core cut 2.16 um short of the largest one at the top
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - round(2.16 * $units)}]]
