# Front-end routing: global route, repair on its wires, antennas, detailed route

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/4_cts.odb {SS FF}

# port budgets from the annotated tree
estimate_parasitics -placement
reload_constraints
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]

# The placed estimate used M3 most (37%), with no overflow, and the hold cells of the tree
# stage add about a fifth more pins. M2 carries the rails and most pin access, so it keeps
# half of its tracks back; the rest keep the quarter that the estimate was read with.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_global_route_congestion.rpt

# repair on the global routes' parasitics
estimate_parasitics -global_routing
global_route -start_incremental

# Extraction after detailed routing read up to 25% more slew on the wires to hold cells
# than the global routes did, so the repairs here keep a fifth of each limit in hand.
# Setup is repaired with 12 ps in hand, so that the partition's own paths keep a
# margin when the engine is timed flat.
repair_design -slew_margin 20
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 12

# Hold cells here go on wires of routed length, where the weak drive of the HB delay
# cells broke the slew limit after extraction, so this repair uses plain buffers.
# It keeps the setup margin too. A divider step passes the old remainder to the new one
# through the select alone for digit 0, and a hold buffer on that input otherwise took
# the slack of the long path through the same pin down to zero.
keep_gate_enables [get_ports in?_valid] {
  repair_timing -hold -hold_margin 6 -setup_margin 12 -max_buffer_percent 35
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
