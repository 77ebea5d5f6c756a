source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# worst transition at the driver of every signal net of a routed layout, at SS
define_corners SS
foreach file [liberty_files SS] {
  read_liberty -corner SS $file
}
read_db $::env(SLEW_DB)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
set handle [open $::env(SLEW_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  puts $handle [format "%s %.1f" [$net getName] $worst]
}
close $handle
