# Bank routing: global route, repair on its wires, antennas, detailed route, fill

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/4_cts.odb {SS FF}
reload_constraints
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
repair_timing -setup

# Hold cells here go on wires of routed length, where the weak drive of the HB delay
# cells broke the slew limit after extraction, so this repair uses plain buffers.
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $build_dir/5_global_route_timing.rpt

check_antennas
repair_antennas

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/5_route_drc.rpt -verbose 1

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
report_stage route $build_dir/final_timing.rpt
