foreach settings [lsort [glob [file join [file dirname [info script]] settings *.tcl]]] {
  source $settings
}
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

proc liberty_files {} {
  global platform vt_list corner macro_masters
  set files {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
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

proc load_stage {stage} {
  global out
  foreach file [liberty_files] {
    read_liberty $file
  }
  read_db $out/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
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
