# eight buffers in front of u_lht0's macro clock buffer, as a tap on a late leaf net of the tree would give
set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lht0[./]} [$inst getName]]} {
    set macro $inst
  }
}
set clock_buffer [[output_of_net [[$macro findITerm rclk] getNet]] getInst]
# the tree keeps the buffer dont_touch, so the mark is lifted for the change and set again
$clock_buffer setDoNotTouch 0
set buffer_input [$clock_buffer findITerm A]
set previous [$buffer_input getNet]
$buffer_input disconnect
lassign [$clock_buffer getLocation] x y
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_buffer] macro_lead_delay_$index]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block macro_lead_delay_$index]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$buffer_input connect $previous
$clock_buffer setDoNotTouch 1
