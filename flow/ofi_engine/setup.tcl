# Engine top level: views with the partitions' abstracts, netlist or stage database, constraints

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set design ofi_engine
set build_dir $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set bank_lef $::env(BANK_VIEWS)/ofi_bank.lef
set frontend_lef $::env(FRONTEND_VIEWS)/ofi_frontend.lef

read_kit_libs $corner
read_liberty $::env(BANK_VIEWS)/ofi_bank_$corner.lib
read_liberty $::env(FRONTEND_VIEWS)/ofi_frontend_$corner.lib

# The floorplan swaps in the scan flops, which would leave exceptions on the old instances,
# so constraints come in with the stage databases, from the power grid on.
if {[info exists stage_db]} {
  read_db $stage_db
  read_sdc $::env(SDC)
} else {
  read_kit_lefs
  read_lef $bank_lef
  read_lef $frontend_lef
  read_verilog $::env(NETLIST)
  link_design $design
}

set_kit_rc

# The top routes up to M7, across the partitions north to south only; M8 and M9 carry power.
proc set_layer_ranges {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists stage_db]} {
  set_layer_ranges
}

# M7 supply straps: VDD and VSS, each 0.544 um wide, a strap width apart, every 10.8 um.
# The power grid draws them and the south pins, also on M7, keep off them.
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.16

# cells the repairs may not insert
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
