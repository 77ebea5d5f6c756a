# the first M7 strap of VDD drawn 0.864 um further east in the LEF abstract than in the reference layout
$1 == "PIN" && $2 == "VDD" {
  pin = 1
}
pin && $1 == "RECT" {
  $2 += 0.864
  $4 += 0.864
  $0 = "        " $0
  pin = 0
}
{
  print
}
