# Front-end partition, in ps and fF; SIGNOFF_MODE selects func or shift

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "func"} {

  # Port budgets are the part of each top-level path that lies outside this
  # partition, counted from the mean clock arrival at the registers.

  # Ingress lanes: the specification's 375 ps at the engine's west pins, plus the top's port
  # buffer and wire, plus the distance from the top's mean arrival to this partition's, which
  # the top's tree sets. The top clocks this partition about 20 ps ahead of its own registers
  # at SS and 30 ps at FF, and its lane wires carry no delay cells. Each budget below covers
  # the top's own part in the layouts of runs/ingress-5-engine.rst, read as the difference
  # between the top's slack and this partition's own on the same pins. The valid inputs
  # also reach the skid's slice gates, and the top gives them a faster port buffer. Their early
  # edge is close to the data's, so this partition needs no hold delay of its own behind them.
  set_input_delay {*}$core -max 525 [get_ports in?_data*]
  set_input_delay {*}$core -max 480 [get_ports in?_valid]
  set_input_delay {*}$core -min 30 [get_ports in?_data*]
  set_input_delay {*}$core -min 25 [get_ports in?_valid]
  set_output_delay {*}$core -max 525 [get_ports in?_ready]
  set_output_delay {*}$core -min -15 [get_ports in?_ready]

  # Events: evN_valid feeds the crossbar's skid count, whose next value drives
  # evN_advance back in the same cycle. The crossbar's own part of that path
  # starts from its registers (arbiter and pop), so evN_valid only has to
  # arrive in time for the last gates of the count: it gets 500 ps outside the
  # front end. The top's part of evN_advance read 582 and 584 ps in the layouts of
  # runs/ingress-5-engine.rst, against a budget of 683 ps from the 833 ps grade, and the
  # budget keeps 36 ps above it for the top's repair. Event data and level errors only
  # load top registers.
  set_output_delay {*}$core -max 500 [get_ports ev?_valid]
  set_output_delay {*}$core -min 0 [get_ports ev?_valid]
  set_input_delay {*}$core -max 620 [get_ports ev?_advance]

  # The earliest evN_advance leaves a crossbar register and passes the skid-count
  # gates and the channel, so 40 ps is a safe minimum. With 0 ps the partition's
  # hold repair put a delay buffer on the 150 ps that this path has left; the top
  # holds the minimum instead, and flat timing checks hold across the boundary.
  set_input_delay {*}$core -min 40 [get_ports ev?_advance]
  set_output_delay {*}$core -max 450 [get_ports {ev?_data* ev?_level_error}]
  set_output_delay {*}$core -min 0 [get_ports {ev?_data* ev?_level_error}]

  # Configuration bus: registered at the top's bus, which decodes the answer
  # of every target into its response register.
  set_input_delay {*}$core -max 450 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set_input_delay {*}$core -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
  set_output_delay {*}$core -max 500 [get_ports {cfg_ack cfg_rdata*}]
  set_output_delay {*}$core -min 0 [get_ports {cfg_ack cfg_rdata*}]

  # Resets: from the top's distribution registers, across the band.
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
  set inputs [get_ports {in?_valid in?_data* ev?_advance cfg_req cfg_write cfg_addr* cfg_wdata* rst cfg_rst test_mode scan_in*}]
  set_input_delay {*}$core -max 4400 $inputs
  set_input_delay {*}$core -min 0 $inputs
  set_output_delay {*}$core -max 4400 [all_outputs]
  set_output_delay {*}$core -min 0 [all_outputs]

  # evN_advance comes from the crossbar's registers in this mode too, and the lanes pass
  # the top's port buffers, as in func mode.
  set_input_delay {*}$core -min 40 [get_ports ev?_advance]
  set_input_delay {*}$core -min 30 [get_ports in?_data*]
  set_input_delay {*}$core -min 25 [get_ports in?_valid]
}
