# Engine top level, in ps and fF; SIGNOFF_MODE selects func or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 769
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs sit inside the banks and are seen here only in a flat run; their
# Liberty is typical only, so they take twice the cells' derate.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# test controls
if {$mode eq "shift"} {
  # Shift: every flop takes its scan input, and the tester holds test mode, so the
  # reset pins drive the resets past their synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional: the scan muxes pass D.
  set_case_analysis 0 [get_ports scan_en]
  # Functional: the reset synchronizers drive the resets, not the reset pins.
  set_case_analysis 0 [get_ports test_mode]
}

# Scan chain 7 holds the ring_clk flops, every other chain of the top is on clk.
set ring_chain 7
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != $ring_chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]

# drivers and loads
if {![info exists block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# The book builder abuts the west edge, so in func mode its ready inputs are a
# light load; the tester loads every pin alike.
if {$mode eq "func"} {
  set_load 5 [get_ports in?_ready]
} else {
  set_load 10 [get_ports in?_ready]
}
set_load 10 [get_ports {out?_valid out?_data* ring_out_valid ring_out_data* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# The specification's budgets hold in func mode. In shift every port is driven
# and read by the tester, 4 ns from its clock.
if {$mode eq "func"} {
  set edge_input 375
  set edge_output 415
} else {
  set edge_input 4000
  set edge_output 4000
}
set ring_budget 4000

# ingress lanes (west)
set ingress [get_ports {in?_valid in?_data*}]
set_input_delay {*}$core -max $edge_input $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max $edge_output [get_ports in?_ready]
set_output_delay {*}$core -min 0 [get_ports in?_ready]

# record lanes (east)
set records [get_ports {out?_valid out?_data*}]
set_output_delay {*}$core -max $edge_output $records
set_output_delay {*}$core -min 0 $records

# register ring (south)
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports are held by the tester in func mode, but the flops' scan inputs
# are still timed there. The clk chains reach partitions across the die, so
# their func budget is 100 ps; in shift they take the tester's 4 ns.
if {$mode eq "func"} {
  set scan_budget 100
} else {
  set scan_budget 4000
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max $ring_budget $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max $ring_budget $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# resets
# rst_n and ring_rst_n are asynchronous: they clear the reset synchronizers at
# once and are released through them. The bound keeps the clear within one core
# cycle of the pin at every synchronizer; removal is left to the synchronizer.
set_max_delay 769 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on the asynchronous reset pins (see the bound above).
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring handshake between ring_clk and clk
# The request enters the two-flop synchronizer of the core side. The bound of
# one core cycle keeps its wire short, so the first stage has nearly a full
# cycle to settle.
set_max_delay 769 -ignore_clock_latency -from [get_cells {u_ring_node.request$*}] -to [get_cells u_config_bus.u_request_sync.meta*]
# The synchronizer's first stage has no hold relation to ring_clk.
set_false_path -hold -from [get_cells {u_ring_node.request$*}] -to [get_cells u_config_bus.u_request_sync.meta*]

# The held word is stable from the ring edge that raises the request, and the
# core reads it two core cycles after the request's first stage at the
# earliest. A bound of one core cycle leaves at least one cycle of margin.
set held_request [get_cells {u_ring_node.request_write* u_ring_node.request_address* u_ring_node.request_data*}]
set_max_delay 769 -ignore_clock_latency -from $held_request -to [get_clocks clk]
# The held word does not change while the core reads it, so no hold check.
set_false_path -hold -from $held_request -to [get_clocks clk]

# The acknowledge enters the two-flop synchronizer of the ring side.
set_max_delay 769 -ignore_clock_latency -from [get_cells {u_config_bus.acknowledge$*}] -to [get_cells u_ring_node.u_acknowledge_sync.meta*]
# The synchronizer's first stage has no hold relation to clk.
set_false_path -hold -from [get_cells {u_config_bus.acknowledge$*}] -to [get_cells u_ring_node.u_acknowledge_sync.meta*]

# The response is held while the acknowledge is high and is read by the ring
# side two ring cycles after its synchronizer first sees it, so a bound of one
# core cycle leaves more than a ring cycle of margin.
set held_response [get_cells {u_config_bus.response_status* u_config_bus.response_data*}]
set_max_delay 769 -ignore_clock_latency -from $held_response -to [get_clocks ring_clk]
# The held response does not change while the ring side reads it, so no hold check.
set_false_path -hold -from $held_response -to [get_clocks ring_clk]
