source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set ::clock_tree_built 1
set out $::env(FLOW_OUT)

# the spliced layout, read from its DEF
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
foreach file [lef_files] {
  read_lef $file
}
read_def $out/spliced.def
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
global_connect
save_stage final
write_verilog $out/final.v

# extracted timing, and the paths through the spares that the patch used
extract_for_timing $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
set spares {}
foreach line [split [read [open $::env(P1_SPARES)]] \n] {
  if {[regexp {^use_spare \{(\S+)\}} $line -> name]} {
    lappend spares $name
  }
}
set pins {}
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -scenes SS -through $pins -group_path_count 20 -fields {slew cap fanout} > $out/p1_setup.rpt
foreach corner $timing_corners {
  report_checks -path_delay min -scenes $corner -through $pins -group_path_count 20 > $out/p1_hold_$corner.rpt
}
foreach {kind delay} {setup max hold min} {
  set worst {}
  foreach corner $timing_corners {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -through $pins -group_path_count 1]
    if {[llength $paths] > 0} {
      lappend worst [format "%s %.1f ps" $corner [expr {1e12 * [[lindex $paths 0] slack]}]]
    }
  }
  puts "p1: worst $kind slack through the used spares: [join $worst {, }]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_limits.rpt
report_stage_timing p1
report_clock_tree p1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_macro_lead p1 $inst
  }
}

# nets whose drivers pass the transition limit, for the next round of the ECO
set missed {}
foreach line [split [read [open $out/final_limits.rpt]] \n] {
  if {[regexp {^(\S+)/(Y|QN)\s.*VIOLATED} $line -> name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst ne "NULL"} {
      lappend missed [[[$inst findITerm $pin] getNet] getName]
    }
  }
}
set handle [open $out/missed_nets.txt w]
puts $handle [join [lsort -unique $missed] \n]
close $handle
puts "p1: [llength [lsort -unique $missed]] nets over the transition limit at their driver"
