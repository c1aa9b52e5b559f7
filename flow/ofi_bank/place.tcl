# Bank placement: timing-driven placement, scan chains by location, repairs, legal places

set stage_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/ofi_bank/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/regions.tcl
source $::env(FLOW_DIR)/common/macros.tcl

set density 0.70

# stage clock gates just inside the clock pin on the south edge
lassign [port_location clk] clock_x clock_y
place_clock_gates_near $clock_x [expr {$clock_y + 4}] 12 8

# The wires of both ofi SRAMs turn down into the logic at the mouth of the middle channel,
# which overflowed while cells crowded it, so cells are kept out of the mouth.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ofi_even_box [[find_macro *u_ofi_even*] getBBox]
set ofi_odd_box [[find_macro *u_ofi_odd*] getBBox]
set mouth_y [expr {[$ofi_odd_box yMin] / double($dbu)}]
set mouth [create_blockage -region [list [expr {[$ofi_even_box xMax] / double($dbu) - 4}] [expr {$mouth_y - 10}] \
  [expr {[$ofi_odd_box xMin] / double($dbu) + 4}] [expr {$mouth_y + 12}]]]

global_placement -timing_driven -density $density

# Chains follow the placed flops, so their wires stay short and load no timing path.
scan_stitch [dict create clk {0 1 2 3}] 1500

estimate_parasitics -placement
repair_design

# setup repair under the constraints' derates, then legal places again
repair_timing -setup
detailed_placement
optimize_mirroring

# The blockage has done its work once cells are legal, and the placement check would
# count the taps under it as misplaced.
odb::dbBlockage_destroy $mouth
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_placed_timing $build_dir/3_place_timing.rpt

# Congestion estimate for the floorplan; the routes are not kept.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_place_congestion.rpt
