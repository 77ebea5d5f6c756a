# every setup value of fetch_valid 20 ps larger in the Liberty model than the layout needs
function shifted(line,    result) {
  result = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    result = result substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 20)
    line = substr(line, RSTART + RLENGTH)
  }
  return result line
}
/^ *pin\(/ {
  pin = ($0 ~ /"fetch_valid"/)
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
