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
# The box is four times as tall as it is wide. In a square of 12 um, and up to three times
# as tall, the gated clocks leaving its 74 gates westward overflowed M2 west of the box in
# the placed congestion estimate.
lassign [port_location clk] clock_x clock_y
place_clock_gates_near [expr {$clock_x - 6}] $clock_y 12 48 {*u_skid.*}

# The skid's gates take the tree's own LVT, because their enables follow inN_valid within
# the cycle: the RVT gate's enable setup is 57 to 68 ps at SS, the LVT one's 41 to 46 ps.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_skid.* [$inst getName]] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

global_placement -timing_driven -density $density

# Chains follow the placed flops, so their wires stay short and load no timing path.
scan_stitch [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11}] 1500

# Spare cells for metal-only changes, about 1% of the routed level. XOR, XNOR and MAJ
# rebuild an adder bit.
source $::env(FLOW_DIR)/common/spares.tcl
set spare_mix {
  INVx2_ASAP7_75t_R 3 BUFx4_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1 MAJx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 2 ICGx1_ASAP7_75t_R 1
}
insert_spare_cells $spare_mix 26 25

estimate_parasitics -placement
repair_design

# Wires along the strip add to the divider steps what the netlist's estimate left out,
# and sizing and threshold swaps win that back. The repair may trade more area for
# slack than by default, because a quarter of the strip's rows are still free.
# The clocks are ideal here. Each divider stage is launched and captured by the trees of
# two different lane gates, which end 25 to 50 ps apart, so the repair aims past that.
set_opt_config -area_per_period 20
repair_timing -setup -setup_margin 30
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_placed_timing $build_dir/3_place_timing.rpt

