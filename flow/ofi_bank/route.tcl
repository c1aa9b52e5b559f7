# Bank routing: global route, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/4_cts.odb {SS FF}
unset_dont_use [get_lib_cells {*/SDFH*_L */SDFH*_SL}]

# port budgets from the annotated tree
estimate_parasitics -placement
reload_constraints
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# The placed estimate used M6 most (37%) and overflowed there at the mouth of the middle
# channel. M2 carries the rails and most pin access, so it keeps half of its tracks back;
# the rest keep the quarter that the estimate was read with.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_global_route_congestion.rpt

# repair on the global routes' parasitics
estimate_parasitics -global_routing
global_route -start_incremental

# Extraction after detailed routing read up to 25% more slew on the wires to hold cells
# than the global routes did, so the repairs here keep a fifth of each limit in hand.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 15

# Hold cells here go on wires of routed length, where the weak drive of the HB delay
# cells broke the slew limit after extraction, so this repair uses plain buffers.
keep_port_paths [get_ports out_data*] BUFx2_ASAP7_75t_R {
  repair_timing -hold -hold_margin 10
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $build_dir/5_global_route_timing.rpt

check_antennas
repair_antennas

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/5_route_drc.rpt -verbose 1

check_antennas -report_file $build_dir/5_route_antenna.rpt

write_db $build_dir/5_route.odb
extract_routed
report_stage detailed_route $build_dir/5_route_timing.rpt
