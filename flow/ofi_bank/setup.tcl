# Bank partition: views, netlist or stage database, constraints and parasitic estimates

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set design ofi_bank
set build_dir $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_kit_libs $corner

# The floorplan swaps in the scan flops, which would leave exceptions on the old instances,
# so constraints come in with the stage databases, from the power grid on.
if {[info exists stage_db]} {
  read_db $stage_db
  read_sdc $::env(SDC)
} else {
  read_kit_lefs
  read_verilog $::env(NETLIST)
  link_design $design
}

set_kit_rc

# The partition routes up to M6, and the top crosses it on M7. Layers need tracks, so the
# floorplan sets them once it has made them.
proc set_layer_ranges {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
if {[info exists stage_db]} {
  set_layer_ranges
}

# Cells the repairs may not insert. The rising-edge scan flops stay free for sizing in LVT
# and SLVT, because the Booth digit and loop value registers of the horizons each drive 15
# to 35 row selects. Hold repair swapped half of the carry-save registers to RVT, whose
# setup time is 10 to 15 ps longer, so that flavour stays barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_R ICG* DFFHQx4*}
