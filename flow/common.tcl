source $::env(FLOW_TOOL_HOOKS)
foreach settings [lsort [glob [file join [file dirname [info script]] settings *.tcl]]] {
  source $settings
}

# a speed grade's own settings, over the revisions' ones
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  foreach settings [lsort [glob -directory $::env(FLOW_GRADE_SETTINGS) *.tcl]] {
    source $settings
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

proc liberty_files {{lib_corner ""}} {
  global platform vt_list corner macro_masters
  if {$lib_corner eq ""} {
    set lib_corner $corner
  }
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # the fast RVT SIMPLE library is present twice, once as a link
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

proc lef_files {} {
  global platform vt_list macro_masters
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    lappend files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform/lef/$master.lef
  }
  return $files
}

# With more than one corner, each gets its own Liberty set. The macros have
# a typical view only, so the same file stands in every corner.
proc load_stage {stage {corners {}}} {
  global out
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
      foreach file [liberty_files $name] {
        read_liberty -corner $name $file
      }
    }
  } else {
    foreach file [liberty_files] {
      read_liberty $file
    }
  }
  read_db $out/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  if {$::estimates_from_extraction_rules} {
    estimate_from_extraction_rules $::platform/rcx_patterns.rules
  }
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  write_def $out/$stage.def
}

proc find_macro {instance} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "(^|\[./\])${instance}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $instance: [llength $found] instances match"
  }
  return [lindex $found 0]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# standard cells by name, with their area; taps, fill and macros left out
proc cell_inventory {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $cells
}

proc report_added_cells {tag what before after} {
  set count 0
  set area 0.0
  dict for {name cell_area} $after {
    if {![dict exists $before $name]} {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  set total [tcl::mathop::+ {*}[dict values $after]]
  puts [format "%s: %s added %d cells, %.1f um2, %.2f%% of cell area" $tag $what $count $area [expr {100 * $area / $total}]]
}

# Setup at the slow corner, hold at every corner, and the size of the block.
proc report_stage_timing {stage} {
  set block [ord::get_db_block]
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  foreach scene [sta::scenes] {
    append line [format ", hold WNS %.1f ps at %s" [expr {1e12 * [sta::worst_slack_scene $scene min]}] [$scene name]]
  }
  puts $line

  set cells [cell_inventory]
  set cell_area [tcl::mathop::+ {*}[dict values $cells]]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "%s: %d cells, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $stage [dict size $cells] $cell_area $core_area [expr {100 * $placed_area / $core_area}]]

  tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
  set slew_misses [regexp -all -line {\(VIOLATED\)} $limits]
  puts "$stage: $slew_misses slew and capacitance violations"
}
