# usage: gatesyn tools/synth.tcl OUT_DIR SDC THREADS QUEUE_DEPTH|default RTL_FILES..
lassign $argv out_dir sdc_file threads queue_depth
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# slow corner, all three flavours, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops are LVT DFFHQN only, each of which has an SDFH twin for the scan swap after the
# floorplan. Weak cells stay barred as in the platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}

if {$queue_depth eq "default"} {
  read_rtl -top bonito_bpu $rtl_files
} else {
  read_rtl -top bonito_bpu -parameter QUEUE_DEPTH=$queue_depth $rtl_files
}

# registers stay as written, in their own polarity, so that the equivalence and rtl checks pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}

read_sdc -read_dir /opt/signoff $sdc_file

# keep every instantiated clock gate, also one that synthesis could prove always open
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/bonito_bpu.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -as_given > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt

# Vt split and flop count
set count [dict create L 0 R 0 SL 0 other 0]
set area [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
set flops 0
set gates 0
set macros 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[string match fakeregfile_* $name]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { set vt other }
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
  if {[string match DFF* $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
}
set total 0
set total_area 0.0
foreach vt [dict keys $count] {
  incr total [dict get $count $vt]
  set total_area [expr {$total_area + [dict get $area $vt]}]
}
set report [open $out_dir/summary.rpt w]
puts $report [format "%-22s %10d" "standard cells" $total]
puts $report [format "%-22s %10.1f" "standard cell area um2" $total_area]
puts $report [format "%-22s %10d" "flops" $flops]
puts $report [format "%-22s %10d" "clock gates" $gates]
puts $report [format "%-22s %10d" "macros" $macros]
puts $report [format "%-22s %10.4f" "worst slack ps" [worst_slack -max -as_given]]
puts $report [format "%-22s %10.1f" "total negative ps" [total_negative_slack -max -as_given]]
foreach vt {L R SL other} {
  puts $report [format "%-22s %10d %6.1f%% %10.1f um2" "cells $vt" [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / $total}] [dict get $area $vt]]
}
close $report
