source [file join [file dirname [info script]] common.tcl]

foreach file [lef_files] {
  read_lef $file
}
foreach file [liberty_files] {
  read_liberty $file
}
read_verilog $::env(FLOW_NETLIST)
link_design $design

# constraints
# A name that matches nothing is only a warning to the timer, so the read is
# captured and any warning stops the flow.
tee -variable sdc_log -quiet [list read_sdc $::env(FLOW_SDC)]
puts $sdc_log
set sdc_warnings [regexp -all -line {^\[(?:WARNING|ERROR) STA-} $sdc_log]
if {$sdc_warnings > 0} {
  error "constraints: $sdc_warnings warnings while reading $::env(FLOW_SDC)"
}
source $platform/setRC.tcl

tee -variable setup_log -quiet {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  error "constraints: check_setup is not clean"
}

save_stage setup
