# the port net of flush_qid[1] with fifty times its extracted capacitance, as parasitics of an older layout could give
$1 ~ /^\*[0-9]+$/ && $2 == "flush_qid[1]" && net == "" {
  net = $1
}
$1 == "*D_NET" {
  inside = ($2 == net || $2 == "flush_qid[1]")
  if (inside) {
    $3 *= 50
  }
}
$1 == "*CAP" {
  capacitance = inside
}
$1 == "*RES" || $1 == "*END" {
  capacitance = 0
}
capacitance && NF == 3 {
  $3 *= 50
}
{
  print
}
