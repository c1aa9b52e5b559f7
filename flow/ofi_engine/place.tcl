# Engine placement: timing-driven placement, scan chains by location, repair, legal places

set stage_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/ofi_engine/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/regions.tcl

set density 0.60

# Ports that meet a partition pin across the edge strip keep their plain wire: the band holds
# the only rows, so a repair buffer there would turn a 1 um wire into a detour through it.
# Ports farther from their partition pin, such as the scan inputs, are buffered as usual.
set direct 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[[lindex $iterms 0] getInst] isBlock]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set partition_pin [[lindex $iterms 0] getBBox]
  set distance [expr {abs([$pin xCenter] - [$partition_pin xCenter]) \
    + abs([$pin yCenter] - [$partition_pin yCenter])}]
  if {$distance <= 5 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    set_dont_touch [get_nets [$net getName]]
    incr direct
  }
}
puts "place: $direct port wires to partitions kept plain"

# The clock rises in the channel between the bank columns to the middle of the band, where
# the top's clock gates sit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom [expr {[[[$block findInst u_bank3] getBBox] yMax] / double($dbu)}]
set band_top [expr {[[[$block findInst u_bank0] getBBox] yMin] / double($dbu)}]
lassign [port_location clk] clock_x -
place_clock_gates_near $clock_x [expr {($band_bottom + $band_top) / 2}] 20 14

global_placement -timing_driven -density $density

# Chains follow the placed flops, so their wires stay short and load no timing path.
# Chain 7 holds the ring_clk flops. No chain may end on a synchronizer first stage,
# which would then drive the scan output as well as its second stage.
scan_stitch [dict create clk {0 1 2 3 4 5 6} ring_clk {7}] 1500 {*_sync.meta*}

estimate_parasitics -placement
repair_design

# setup repair under the constraints' derates, then legal places again
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_placed_timing $build_dir/3_place_timing.rpt
