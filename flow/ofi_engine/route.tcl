# Engine routing: global route on M2 to M7, repair on its wires, detailed route, fill

source $::env(FLOW_DIR)/ofi_engine/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_engine_stage $build_dir/4_cts.odb {SS FF}
estimate_parasitics -placement
reload_constraints
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# Every layer keeps back the quarter of its tracks that the placed estimate was read with.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_global_route_congestion.rpt

# repair on the global routes' parasitics
estimate_parasitics -global_routing
global_route -start_incremental

# test_mode is held at 0 in functional mode and at 1 in shift, so no timing run sees the
# nets that it drives switch, and their slew went unrepaired (one inverter's net reached
# 499 ps at SS against 320). It is left free while slew and load are repaired.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
set ingress_inputs [get_pins {u_frontend/in?_valid u_frontend/in?_data*}]
set ready_ports [lmap port {in0_ready in1_ready in2_ready in3_ready} {sta::find_pin $port}]
set held [concat [ingress_nets $ingress_inputs] [ingress_nets $ready_ports]]
set_dont_touch $held
repair_timing -hold -hold_margin 10
unset_dont_touch $held
repair_port_hold $ingress_inputs 10 BUFx3_ASAP7_75t_SL 2
repair_port_hold $ready_ports 10 BUFx3_ASAP7_75t_SL 2
join_port_fences
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $build_dir/5_global_route_timing.rpt

check_antennas
repair_antennas

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/final_drc.rpt -verbose 1

check_antennas -report_file $build_dir/5_route_antenna.rpt

# Fill cells have no metal of their own above the rails, so they cannot touch the routes.
# Each threshold voltage needs its own, because the implant must continue along the row.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
reload_constraints
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
report_engine_port_skew route
unset_case_analysis [get_ports scan_en]
report_stage route $build_dir/final_timing.rpt
