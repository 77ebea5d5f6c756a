# every setup value of scan_in[2] 2 ps smaller in the shift Liberty model than the layout needs
function shifted(line,    result) {
  result = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    result = result substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) - 2)
    line = substr(line, RSTART + RLENGTH)
  }
  return result line
}
/^ *pin\(/ {
  pin = ($0 ~ /"scan_in\[2\]"/)
  setup = 0
}
/^ *timing\(\)/ {
  setup = 0
}
pin && /timing_type : setup_rising;/ {
  setup = 1
}
setup && /"/ {
  $0 = shifted($0)
}
{
  print
}
