set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low, and the tie and port buffers lose
# their loads once the chains drive the ports.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# flops by clock
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  switch $source {
    clk {lappend core_flops $inst}
    reg_clk {lappend register_flops $inst}
    default {error "scan: [$inst getName] is clocked from '$source'"}
  }
}

# Order by a serpentine over columns of 2 um so that each chain stays local.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set column [expr {$x / [dbu 2.0]}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set core_flops [serpentine $core_flops]
set register_flops [serpentine $register_flops]

# The reg_clk flops end on the lockup latch, whose input is not gated by
# scan_en, so the last of them must not be a synchronizer's first stage.
set synchronizer_first {(^|[./])stage1($|[$./\[])}
if {[llength $register_flops] > 1 && [regexp $synchronizer_first [[lindex $register_flops end] getName]]} {
  set register_flops [lreplace $register_flops end-1 end [lindex $register_flops end] [lindex $register_flops end-1]]
}

# split into chains
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_chains - 1} {
    set share [lrange $core_flops $start end]
  } else {
    set share [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
  lappend chains $share
}

# No chain may end on a synchronizer's first stage, so such a flop changes
# place with the one before it.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set last [expr {[llength $flops] - 1}]
  if {[regexp $synchronizer_first [[lindex $flops end] getName]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    lset chains $chain $flops
  }
}

# stitch
set scan_enable [port_net scan_en]
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  set flops [lindex $chains $chain]

  # The reg_clk flops lead the last chain. A latch that is open while reg_clk
  # is low holds their last bit for half a cycle, so the clk flops behind it
  # see no race between the two clocks.
  if {$chain == $scan_chains - 1 && [llength $register_flops] > 0} {
    foreach inst $register_flops {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
      incr stitched
    }
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [port_net reg_clk]
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    lassign [location [lindex $register_flops end]] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }

  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    incr stitched
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    remove_unloaded $tied
  }
  $out_port connect $previous
  puts "scan: chain $chain has [expr {[llength $flops] + ($chain == $scan_chains - 1 ? [llength $register_flops] : 0)}] flops"
}
puts "scan: $stitched flops on $scan_chains chains, [llength $register_flops] of them on reg_clk"
if {$stitched != $total} {
  error "scan: $stitched of $total flops stitched"
}
