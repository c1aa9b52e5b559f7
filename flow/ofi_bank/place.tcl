# Bank placement: timing-driven placement, scan chains by location, repairs, legal places

set stage_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/ofi_bank/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/regions.tcl
source $::env(FLOW_DIR)/common/macros.tcl

# The horizon datapath packed to 70% next to the SRAMs' pin edges, where the SRAMs' own
# wires need the same layers, and the placement estimate read 1 to 6 tracks of overflow
# there over several seeds. At 60% it reads none over three seeds.
set density 0.60

# stage clock gates just inside the clock pin on the south edge
lassign [port_location clk] clock_x clock_y
place_clock_gates_near $clock_x [expr {$clock_y + 4}] 12 8

# Record buffers. The record registers gather at the middle of the column height, between
# the write-data pins of each column's two SRAMs, and their port wires bunched where they
# entered the OFI column on M6, the only horizontal layer over it. A buffer at the end of
# each port's own row, beside the column, makes every wire cross the column straight at its
# pin's height, and leaves the fan-out to the logic's own layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x [[[find_macro *u_ofi_even*] getBBox] xMin]
set record_buffer BUFx4_ASAP7_75t_R
set buffer_width [[[ord::get_db] findMaster $record_buffer] getWidth]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $column_x && [$box xMax] > $column_x - 8 * $dbu} {
    dict set row_ends [$box yMin] [list [$box xMax] [$row getOrient]]
  }
}
set ends [lsort -integer [dict keys $row_ends]]
set index 0
foreach port [concat [get_ports out_valid] [lsort -dictionary [get_ports out_data*]]] {
  set name [get_full_name $port]
  set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_y [lindex $ends 0]
  foreach y $ends {
    if {abs($y + 135 - $pin_y) < abs($row_y + 135 - $pin_y)} {
      set row_y $y
    }
  }
  set inst [insert_buffer -buffer_cell $record_buffer -load_pins $port \
    -buffer_name record_buffer_$index -net_name record_net_$index]
  set site [[lindex [$block getRows] 0] getSite]
  lassign [dict get $row_ends $row_y] row_x row_orient
  set x [expr {$row_x - 2 * [$site getWidth] - $buffer_width}]
  set db_inst [$block findInst [get_full_name $inst]]
  $db_inst setOrient $row_orient
  $db_inst setLocation $x $row_y
  $db_inst setPlacementStatus FIRM
  incr index
}
puts "record: $index buffers beside the OFI column"

global_placement -timing_driven -density $density

# Chains follow the placed flops, so their wires stay short and load no timing path.
scan_stitch [dict create clk {0 1 2 3}] 1500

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

# Congestion estimate for the floorplan; the routes are not kept.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/3_place_congestion.rpt
