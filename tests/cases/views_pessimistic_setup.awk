# every setup value of retire_valid 2 ps larger in the Liberty model than the layout needs, which costs margin only
function shifted(line,    result) {
  result = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    result = result substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 2)
    line = substr(line, RSTART + RLENGTH)
  }
  return result line
}
/^ *pin\(/ {
  pin = ($0 ~ /"retire_valid"/)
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
