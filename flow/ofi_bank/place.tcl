# Bank placement: timing-driven placement, scan chains by location, repair, legal places

set stage_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/ofi_bank/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/regions.tcl

set density 0.70

# stage clock gates just inside the clock pin on the south edge
lassign [port_location clk] clock_x clock_y
place_clock_gates_near $clock_x [expr {$clock_y + 4}] 12 8

global_placement -timing_driven -density $density

# Chains follow the placed flops, so their wires stay short and load no timing path.
scan_stitch [dict create clk {0 1 2 3}] 1500

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_placed_timing $build_dir/3_place_timing.rpt

# Congestion estimate for the floorplan; the routes are not kept.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_place_congestion.rpt
