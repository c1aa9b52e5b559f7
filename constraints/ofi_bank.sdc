# Bank partition, in ps and fF; SIGNOFF_MODE selects func or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 769
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs' Liberty is typical only, so they take twice the cells' derate.
set sram_cells [get_lib_cells */fakeram*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# test controls
if {$mode eq "shift"} {
  # Shift: every flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional: the scan muxes pass D.
  set_case_analysis 0 [get_ports scan_en]
  # Functional: test mode is off.
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# Timing views are written without the driver, because the top's own cell
# drives each pin there.
if {![info exists block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Banks 1 and 2 send each record bit down the middle channel on up to 165 um of M7
# (0.147 fF/um, 24 fF) to a buffer in the band. With that buffer and the vias the load
# comes near 30 fF, and the records are constrained at 40 fF to keep a margin.
set_load 40 [get_ports out_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "func"} {

  # Port budgets are the part of each top-level path that lies outside this
  # partition, counted from the mean clock arrival at the registers. That part is
  # wire, buffers, muxes, registers' setup and the specification's output delay,
  # all absolute times, so the budgets of the 1.2 GHz grade stand at 769 ps and
  # the bank's own part of each path is 64 ps shorter (299 ps for a record bit,
  # 319 ps for an event bit).

  # Events: for banks 1 and 2 the top reads the queue head through an 8:1 mux
  # and crosses the channel, for banks 0 and 3 a band register drives them.
  set_input_delay {*}$core -max 450 [get_ports {in_valid in_data*}]
  set_input_delay {*}$core -min 0 [get_ports {in_valid in_data*}]

  # Records: banks 0 and 3 drive the engine's east pins (415 ps outside, and
  # the top's port buffer with its wire, 51 ps), banks 1 and 2 a band register
  # across the channel.
  set_output_delay {*}$core -max 470 [get_ports {out_valid out_data*}]
  set_output_delay {*}$core -min 0 [get_ports {out_valid out_data*}]

  # sweep_done is registered at the top once all banks are combined.
  set_output_delay {*}$core -max 450 [get_ports sweep_done]
  set_output_delay {*}$core -min 0 [get_ports sweep_done]

  # Decay access: requests come from the top's bus registers; the answers
  # pass the bus's bank select and part select before its response register.
  set_input_delay {*}$core -max 450 [get_ports {dcy_req dcy_write dcy_index* dcy_wdata*}]
  set_input_delay {*}$core -min 0 [get_ports {dcy_req dcy_write dcy_index* dcy_wdata*}]
  set_output_delay {*}$core -max 500 [get_ports {dcy_ack dcy_rdata*}]
  set_output_delay {*}$core -min 0 [get_ports {dcy_ack dcy_rdata*}]

  # Resets: from the top's distribution registers, up to a bank's far corner.
  set_input_delay {*}$core -max 450 [get_ports {rst cfg_rst}]
  set_input_delay {*}$core -min 0 [get_ports {rst cfg_rst}]

  # Scan ports carry nothing in func mode, but the flops' scan inputs are still
  # timed there.
  set_input_delay {*}$core -max 450 [get_ports scan_in*]
  set_input_delay {*}$core -min 0 [get_ports scan_in*]
  set_output_delay {*}$core -max 450 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]

} else {

  # Shift: the tester's 4 ns at the engine's pins, plus 400 ps of the top's
  # wiring to this partition.
  set inputs [get_ports {in_valid in_data* dcy_req dcy_write dcy_index* dcy_wdata* rst cfg_rst test_mode scan_in*}]
  set_input_delay {*}$core -max 4400 $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max 4400 [all_outputs]
  set_output_delay {*}$core -min 0 [all_outputs]
}
