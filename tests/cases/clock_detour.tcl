# sixteen buffers in series between the clk port and the tree, as a root placed far from the pin would add
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set x [$pin_box xMin]
set y [expr {[[$block getCoreArea] yMax] - 2 * $units}]
set previous $root_net
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clock_detour_$index]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clock_detour_$index]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
