source $::env(FLOW_TOOL_HOOKS)
foreach settings [lsort [glob [file join [file dirname [info script]] .. flow settings *.tcl]]] {
  source $settings
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# timing views, one set per corner
define_corners {*}$check_corners
foreach check_corner $check_corners {
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # the fast RVT SIMPLE library is also linked under a second name, so only the first match is read
      read_liberty -corner $check_corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${check_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $check_corner $platform/lib/NLDM/$master.lib
  }
}

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A bad input from tests/cases edits the database here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# The first read of the constraints marks the clock nets for the estimate.
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach check_corner $check_corners {
    read_spef -corner $check_corner $::env(CHECK_SPEF)
  }
  set parasitics "from [file tail $::env(CHECK_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The tree is built when each clock port drives only buffers and inverters. The
# constraints then time the ports from the mean clock arrival, which they work out
# as they are read, so they are read again once the parasitics are in place.
set clock_tree_built 1
foreach clock_port {clk reg_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set clock_tree_built 0
    }
  }
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts "database: [file tail $::env(CHECK_DEF)], [llength [$block getInsts]] instances, $routed_nets routed nets,\
  clock tree [expr {$clock_tree_built ? "built" : "not built"}], parasitics $parasitics"

set failures 0
proc result {name ok text} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}
