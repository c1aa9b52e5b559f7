# Front-end placement: timing-driven placement, scan chains by location, repair, legal places

set stage_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/ofi_frontend/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/regions.tcl

set density 0.75

# Lane clock gates just inside the clock pin on the east edge. The ingress skid's gates
# stay beside their registers at the west edge instead, so that the tree reaches them late:
# their enables follow inN_valid from the engine's west pins within the same cycle.
lassign [port_location clk] clock_x clock_y
place_clock_gates_near [expr {$clock_x - 6}] $clock_y 12 12 {*u_skid.*}

global_placement -timing_driven -density $density

# Chains follow the placed flops, so their wires stay short and load no timing path.
scan_stitch [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11}] 1500

estimate_parasitics -placement
repair_design

# Wires along the strip add to the divider steps what the netlist's estimate left out,
# and sizing and threshold swaps win that back. The repair may trade more area for
# slack than by default, because the strip is under 70% full.
set_opt_config -area_per_period 20
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_placed_timing $build_dir/3_place_timing.rpt

