# the die turned to a landscape outline of the same size
set die [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [$die dy] [$die dx]]
