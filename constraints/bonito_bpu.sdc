# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and gets the layout
# mode, which has the functional clocks but leaves scan_en free, so that hold repair also
# sees the shift paths behind the clock gates.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {layout func shift}} { error "bonito_bpu.sdc: unknown mode $mode" }

# a0 and b0 are the 937.5 MHz revisions, 1066 the 1,066.67 MHz speed grade, and portrait
# the derivative laid out anew at b0's limits
set variant a0
if {[info exists ::env(BPU_VARIANT)]} { set variant $::env(BPU_VARIANT) }
if {[info exists ::BPU_VARIANT]} { set variant $::BPU_VARIANT }
if {$variant ni {a0 b0 1066 portrait}} { error "bonito_bpu.sdc: unknown variant $variant" }

set views 0
if {[info exists ::env(BPU_VIEWS)]} { set views $::env(BPU_VIEWS) }
if {[info exists ::BPU_VIEWS]} { set views $::BPU_VIEWS }

# core clock
set clk_period 1066.67
if {$variant eq "1066"} { set clk_period 937.5 }
if {$mode eq "shift"} { set clk_period 10000 }
create_clock -name clk -period $clk_period [get_ports clk]

# register clock
set reg_clk_period 5000
if {$mode eq "shift"} { set reg_clk_period 10000 }
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# uncertainty and transition limits
set hold_uncertainty 5
set max_slew 100
if {$variant in {b0 1066 portrait}} {
  set hold_uncertainty 10
  set max_slew 75
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_max_transition -clock_path 60 [all_clocks]
set_max_transition $max_slew [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have a typical view only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# port drivers and loads
# The Liberty views are written without input drivers, because the view writer would count
# the clock port's driver into every arc, and the integrating design times its own.
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# test mode
if {$mode eq "layout" && $variant in {1066 portrait}} {
  # The layout mode times scan_en at the functional clocks. Its setup paths into the
  # reg_clk flops missed the crossing bound there (by 135 ps at the grade's 0.9 ns,
  # and by 70 ps at 1 ns across the portrait's height), so they are cut in this mode
  # only. Shift times them at the tester's clocks.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
} elseif {$mode eq "func"} {
  # Functional operation holds the scan enable low, so every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}
# Shift leaves scan_en free, so that its tree to the flops and clock gates is timed
# against its 3 ns budget.

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# In shift the functional ports carry the default budget of 500 ps.
set fetch_max 430
set pred_max 480
set late_max 580
set reg_max 2000
set reg_min 100
if {$variant eq "1066"} {
  # The neighbours' logic scales with the period and the 150 ps of flight across
  # the core in the retirement and flush budgets does not.
  set fetch_max 378
  set pred_max 422
  set late_max 528
}
if {$mode eq "shift"} {
  set fetch_max 500
  set pred_max 500
  set late_max 500
  set reg_max 500
  set reg_min 50
}

# fetch request and predictions, north edge
set fetch_in [get_ports {fetch_valid fetch_addr* fetch_mask*}]
set_input_delay {*}$core -max $fetch_max $fetch_in
set_input_delay {*}$core -min 50 $fetch_in
set pred_out [get_ports {fetch_ready pred_*}]
set_output_delay {*}$core -max $pred_max $pred_out
set_output_delay {*}$core -min 0 $pred_out

# retirement and flush, south edge
set late_in [get_ports {retire_* flush_*}]
set_input_delay {*}$core -max $late_max $late_in
set_input_delay {*}$core -min 50 $late_in

# core reset
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 50 [get_ports rst_n]

# register port, west edge
set reg_in [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max $reg_max $reg_in
set_input_delay {*}$register -min $reg_min $reg_in
set reg_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max $reg_max $reg_out
set_output_delay {*}$register -min 0 $reg_out

# scan, east edge
set scan_max 500
set scan_min 50
if {$mode eq "shift"} {
  set scan_max 3000
  set scan_min 100
}
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $scan_max $scan_core_in
set_input_delay {*}$core -min $scan_min $scan_core_in
# chain 7 starts at the reg_clk flops
set_input_delay {*}$register -max $scan_max [get_ports {scan_in[7]}]
set_input_delay {*}$register -min $scan_min [get_ports {scan_in[7]}]
set_output_delay {*}$core -max $scan_max [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# clock domain crossings
set crossing_max 1000
if {$variant eq "1066"} { set crossing_max 900 }
if {$mode ne "shift"} {
  # The request reaches clk through a bpu_sync pair, and the request fields are held
  # stable until clk has loaded them. Each reg_clk to clk path is bounded under one clk
  # period (1 ns, and 0.9 ns at the speed grade), so the fields settle before the
  # synchronized request can load them.
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # The portrait's layout mode keeps hold between the clocks, so that hold repair pads the
  # crossings that shift times with both clocks in phase.
  if {$mode eq "func" || $variant ne "portrait"} {
    # hold is not defined between asynchronous clocks
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  }

  # The acknowledge returns through a bpu_sync pair on reg_clk, and the read data is held
  # until reg_clk has loaded it. The same bound keeps it ahead of the acknowledge.
  set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  if {$mode eq "func" || $variant ne "portrait"} {
    # hold is not defined between asynchronous clocks
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  }
}

if {$mode eq "shift"} {
  # The scan enable selects SI in every shift cycle, so no flop takes D from the
  # other clock there, and hold between the clocks into D is not defined, as in
  # func. The chains' own crossings into SI, through the lockup latch, stay timed.
  set clk_data [get_pins -of_objects [all_registers -clock clk -cells -edge_triggered] -filter "name == D"]
  set reg_clk_data [get_pins -of_objects [all_registers -clock reg_clk -cells -edge_triggered] -filter "name == D"]
  set_false_path -hold -from [get_clocks reg_clk] -to $clk_data
  set_false_path -hold -from [get_clocks clk] -to $reg_clk_data
}
