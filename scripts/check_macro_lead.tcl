source $::env(FLOW_TOOL_HOOKS)
foreach settings [lsort [glob [file join [file dirname [info script]] .. flow settings *.tcl]]] {
  source $settings
}
foreach settings [split [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}] :] {
  if {$settings ne ""} {
    source $settings
  }
}
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "FF"}]

# The extraction hands the timer one set of parasitics, so a session times one corner.
define_corners $check_corner
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # the fast RVT SIMPLE library is also linked under a second name, so only the first match is read
    read_liberty -corner $check_corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${check_corner}_nldm_*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty -corner $check_corner $platform/lib/NLDM/$master.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A bad input from tests/cases edits the database here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# routed timing as the final stage sees it
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -index 0 $macros]
puts "database: [file tail $::env(CHECK_ODB)], [llength [$block getInsts]] instances, $routed_nets routed nets,\
  [llength $macros] macros, extracted parasitics at $check_corner"

set failures 0
proc result {name ok text} {
  puts [format "%-5s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

# lead of each macro
# The lead is a difference of tree delays, which shrinks at FF, so the floor holds there.
# Other corners are printed only.
set judged [expr {$check_corner eq "FF"}]
set leads {}
foreach item $macros {
  set inst [lindex $item 1]
  set wrapper [lindex [split [$inst getName] .] 0]
  if {[catch {
    set clock [clock_arrival [get_pins [$inst getName]/rclk] $check_corner]
    set sources [llength [macro_sources $inst]]
    set lead [macro_lead $inst $check_corner]
  } message]} {
    result lead:$wrapper 0 "no lead at $check_corner: [lindex [split $message \n] 0]"
    continue
  }
  lappend leads [list $lead $wrapper]
  set text [format "%.1f ps at %s, clock at %.1f ps, %d source flops" $lead $check_corner $clock $sources]
  if {$judged} {
    result lead:$wrapper [expr {$lead >= $macro_lead_floor}] "$text (at least $macro_lead_floor ps)"
  } else {
    puts [format "note  %-18s %s" lead:$wrapper $text]
  }
}

# The floorplan places twelve macros, one to each line of macro_places, and each
# of them must be found and must have a lead.
set planned [expr {[llength $macro_places] / 6}]
result macros [expr {$planned == 12 && [llength $macros] == $planned && [llength $leads] == $planned}] \
  "[llength $leads] of [llength $macros] macros with a lead at $check_corner, $planned in the floorplan's plan"
if {[llength $leads] > 0} {
  puts [format "FIGURE macro_lead_min_%s_ps %.1f" $check_corner [lindex [lsort -real -index 0 $leads] 0 0]]
}

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
