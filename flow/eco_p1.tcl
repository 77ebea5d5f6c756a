source [file join [file dirname [info script]] common.tcl]
set out $::env(FLOW_OUT)

foreach file [liberty_files] {
  read_liberty $file
}
read_db $::env(P1_START)
set block [ord::get_db_block]

if {[info exists ::env(P1_CASE)] && $::env(P1_CASE) ne ""} {
  puts "case: $::env(P1_CASE)"
  source $::env(P1_CASE)
}

# the database keeps bus bits of instance names escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "p1: $name is not in the base layout"
  }
  return $inst
}

# {old INSTANCE PIN} is the net on a pin of the base, {port NAME} a port's
# net and {new NAME} a net of the patch
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    old {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    default {
      error "p1: unread reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "p1: no net for $reference"
  }
  return $net
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A spare keeps its place and master. Its pins leave the tie net for the
# patch's nets, and a spare flop keeps its clock, scan input and output.
set used {}
proc use_spare {name master connections} {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "p1: $name is a [[$inst getMaster] getName], not a $master"
  }
  if {![string match spare_* $name]} {
    error "p1: $name is no spare"
  }
  $inst setDoNotTouch 0
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    set net [reference_net $reference]
    if {[$iterm getNet] ne $net} {
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
      }
      move_pin $iterm $net
    }
  }
  $inst setDoNotTouch 1
  dict incr ::used $master
}

proc rewire {name pin reference} {
  set iterm [[find_inst $name] findITerm $pin]
  move_pin $iterm [reference_net $reference]
}

set base_cells [llength [$block getInsts]]
source $::env(P1_SPARES)
if {[llength [$block getInsts]] != $base_cells} {
  error "p1: the patch changed the number of cells"
}

# metal layers of a net's wiring, vias counted on both of theirs
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getBottomLayer] getName] 1
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# Nets that lost or gained a pin are routed again. None may hold wiring on
# the layers that the stepping keeps.
set changed {}
set upper {}
set wire_before 0.0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "p1: touched net $name is gone"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "p1: the patch touches $name, a [$net getSigType] net"
  }
  set layers [wire_layers $net]
  if {[llength [lsearch -all -inline -regexp $layers {^M[67]$}]] > 0} {
    lappend upper "$name ([join $layers ,])"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_before [expr {$wire_before + [microns [$wire getLength]]}]
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}
if {[llength $upper] > 0} {
  error "p1: [llength $upper] changed nets hold wiring on M6 or M7: [join $upper {; }]"
}

set used_text [join [lmap {master count} $used {format "%d %s" $count [lindex [split $master _] 0]}] ", "]
puts [format "p1: spares used: %s; %d nets touched, %.1f um of their wire taken out" $used_text [llength $changed] $wire_before]
set handle [open $out/changed_nets.txt w]
puts $handle [join $changed \n]
close $handle
write_def $out/patched.def
write_db $out/patched.odb
