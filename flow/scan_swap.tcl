set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twins have more pins than the plain flops, so swapMaster refuses
# them. Each flop is rebuilt under its own name with its nets carried over.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> plain vt]} {
    lappend flops $inst [$db findMaster [dict get $scan_twin $plain]_ASAP7_75t_$vt]
  }
}
foreach {inst twin} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|DFFL)} $master]} {
    puts "scan: [$inst getName] ($master) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  error "scan: $left registers are not scan flops"
}
puts "scan: [expr {[llength $flops] / 2}] flops swapped to scan flops"
