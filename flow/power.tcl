source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width pitch spacing
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -spacing $spacing -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 straps breaks the V6 spacing rule
# of 45 nm, so its cut pitch is set here. The macro grid leaves M6 to M7 to
# this one, because its own vias there stood 8 nm from these.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# macro grid
lassign $m5_strap width pitch spacing
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -spacing $spacing -offset [expr {$pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
global_connect

# supply checks
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "power: $unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/power_$net.rpt
}
puts "power: grid M1 to M7 built, every supply pin connected"

save_stage power
