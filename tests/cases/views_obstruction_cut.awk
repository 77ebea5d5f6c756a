# the M5 obstruction of the LEF abstract cut back by 10 um from the east edge of the die
$1 == "OBS" {
  obstructions = 1
}
obstructions && $1 == "LAYER" {
  layer = $2
}
obstructions && layer == "M5" && $1 == "RECT" {
  $4 -= 10
  $0 = "     " $0
  layer = ""
}
{
  print
}
