# fetch_valid drawn 0.864 um further east in the LEF abstract than the layout places it
$1 == "PIN" && $2 == "fetch_valid" {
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
