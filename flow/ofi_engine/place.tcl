# Engine placement: timing-driven placement, scan chains by location, repair, legal places

set stage_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/ofi_engine/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/regions.tcl

set density 0.60

# Ports that meet a partition pin across the port column get a buffer of the top in the
# column, level with the pin. The wire from the port to the buffer is held as it is, and
# the buffer too, so that repair adds hold delay between the buffer and the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# The records of banks 0 and 3 leave through an LVT BUFx4, which drives the east port's
# 10 fF about 35 ps faster at SS than the RVT BUFx2 of the lanes (route-10-engine: -17.0 ps
# on bank 0's records behind a BUFx2).
set port_cells {INPUT BUFx2_ASAP7_75t_R OUTPUT BUFx4_ASAP7_75t_L}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }

  # An output port's net may also feed the top's own logic (the status counters count
  # out0_valid and out3_valid). Its buffer then drives the port alone, and the other
  # loads stay on the partition's side.
  set iterms [$net getITerms]
  set partition_term ""
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] isBlock]} {
      set partition_term [lindex $iterms 0]
    }
  } else {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isBlock]} {
        set partition_term $iterm
      }
    }
  }
  if {$partition_term eq ""} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set partition_pin [$partition_term getBBox]
  set distance [expr {abs([$pin xCenter] - [$partition_pin xCenter]) \
    + abs([$pin yCenter] - [$partition_pin yCenter])}]
  if {$distance > 5 * $dbu} {
    continue
  }
  set x [expr {([$pin xCenter] < [$die xCenter] ? 1.0 : [$die xMax] / double($dbu) - 2.0)}]
  set y [expr {[$pin yCenter] / double($dbu)}]
  set port_cell [dict get $port_cells [$bterm getIoType]]
  if {[$bterm getIoType] eq "INPUT"} {
    set cell [insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  } else {
    set cell [insert_buffer -buffer_cell $port_cell -load_pins [get_ports [$bterm getName]] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $cell
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  lappend port_buffers [$block findInst [get_name $cell]]
}
puts "place: [llength $port_buffers] port buffers in the port columns"

# The port columns are a fence that holds the port buffers and the cells on their nets
# alone. Without it the placer spread some 800 cells of the band into the west column,
# and later repairs their buffers, whose wires then had to cross the front end, where M6
# is the partition's and no other horizontal layer is free. The general hold repair
# inserts nothing where the fence leaves it no room, so the port nets get their hold
# cells from repair_port_hold, and join_port_columns takes in whatever other repairs put
# on them.
set region [odb::dbRegion_create $block port_columns]
$region setRegionType EXCLUSIVE
set column_boxes {}
foreach row [$block getRows] {
  if {[string match PORT_ROW_* [$row getName]]} {
    set box [$row getBBox]
    lappend column_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set run {}
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $column_boxes]] {
  lassign $box x0 y0 x1 y1
  if {[llength $run] && [lindex $run 0] == $x0 && [lindex $run 3] == $y0} {
    lset run 3 $y1
    continue
  }
  if {[llength $run]} {
    odb::dbBox_create $region {*}$run
  }
  set run [list $x0 $y0 $x1 $y1]
}
odb::dbBox_create $region {*}$run
set group [odb::dbGroup_create $region port_columns]
foreach inst $port_buffers {
  $group addInst $inst
}

# The clock rises in the channel between the bank columns to the middle of the band, where
# the top's clock gates sit.
set band_bottom [expr {[[[$block findInst u_bank3] getBBox] yMax] / double($dbu)}]
set band_top [expr {[[[$block findInst u_bank0] getBBox] yMin] / double($dbu)}]
lassign [port_location clk] clock_x -
place_clock_gates_near $clock_x [expr {($band_bottom + $band_top) / 2}] 20 14

# The partitions' scan inputs enter on the south edge under bank 2, and each wire crosses
# the bank on M7 before a cell can stand on it. Each gets a buffer in the first row above
# the bank, straight over its port, and the wire up to it is held. Left to the placer, the
# first buffer stood further along the band, and the longer port wire, driven from outside,
# cost the paths into bank 3 up to 80 ps at SS in their first stage.
set scan_entry_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set below ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isBlock] && [$box yMin] == [$die yMin] && [$box xMin] < [$pin xCenter] \
        && [$pin xCenter] < [$box xMax]} {
      set below $box
    }
  }
  if {$below eq ""} {
    continue
  }
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] >= [$below yMax] && [$box xMin] <= [$pin xCenter] && [$pin xCenter] < [$box xMax] \
        && ($row eq "" || [$box yMin] < [[$row getBBox] yMin])} {
      set row $candidate
    }
  }
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set cell [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name scan_entry -net_name scan_entry_net]
  set inst [$block findInst [get_name $cell]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + ([$pin xCenter] - $row_x) / $site * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set_dont_touch [get_nets [$net getName]]
  lappend scan_entry_buffers $inst
}
puts "place: [llength $scan_entry_buffers] scan entry buffers above bank 2"

# The records of banks 1 and 2 leave the channel at the mouths, where no row stands for
# 18 um. Each gets one buffer at the edge of the mouth's blockage, and its wire up the
# channel is held, because repair put a pair of buffers on it in every round and could
# only place them beside the others. The buffers stand in rows over the channel, in the
# order of the wires' length, the longest nearest the blockage. Spread east along the
# blockage's edge instead, 444 wires turned within 3 um of height and overflowed there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set record_entry_buffers {}
foreach {bank east_bank} {u_bank1 u_bank0 u_bank2 u_bank3} {
  set bank_box [[$block findInst $bank] getBBox]
  set mouth ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$bank_box xMax] && [$bank_box xMax] <= [$box xMax] \
        && ([$box yMax] == [$bank_box yMin] || [$box yMin] == [$bank_box yMax])} {
      set mouth $box
    }
  }
  if {$mouth eq ""} {
    error "no mouth blockage at $bank"
  }
  set below [expr {[$mouth yMax] == [$bank_box yMin]}]
  set pins {}
  foreach iterm [[$block findInst $bank] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
        && [string match out_* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] - - pin_y
      lappend pins [list $iterm [expr {abs($pin_y - ($below ? [$mouth yMax] : [$mouth yMin]))}]]
    }
  }
  set channel_east [[[$block findInst $east_bank] getBBox] xMin]
  set x0 [expr {[$bank_box xMax] + round(0.3 * $dbu)}]
  set x1 [expr {$channel_east - round(0.3 * $dbu)}]
  set pitch [expr {round(0.7 * $dbu)}]
  set per_row [expr {($x1 - $x0) / $pitch}]
  set index 0
  foreach entry [lsort -real -decreasing -index 1 $pins] {
    set iterm [lindex $entry 0]
    set row [expr {$index / $per_row}]
    set x [expr {$x0 + ($index % $per_row) * $pitch}]
    set y [expr {$below ? [$mouth yMin] - ($row + 1) * $row_height : [$mouth yMax] + $row * $row_height}]
    set net [get_nets [[$iterm getNet] getName]]
    set cell [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name record_buffer -net_name record_net]
    set_dont_touch $net
    set inst [$block findInst [get_name $cell]]
    $inst setPlacementStatus FIRM
    lappend record_entry_buffers $inst
    incr index
  }
}
puts "place: [llength $record_entry_buffers] record buffers at the mouths"

# The clock is ideal until the tree is built, and an ideal clock reaches the partitions'
# registers together with the top's. The top's registers are timed at the insertion that the
# tree is built to at SS (540 ps), less and more the 5% derate of the constraints, because an
# ideal latency is not derated. The port budgets then count from the late arrival, as they
# do behind the tree. With no latency, the scan paths into banks 0 and 3 read 60 to 90 ps
# better than on the same netlist behind the tree.
set clock_insertion 540.0
set_clock_latency -max [expr {1.05 * $clock_insertion}] [get_clocks clk]
set_clock_latency -min [expr {0.95 * $clock_insertion}] [get_clocks clk]

global_placement -timing_driven -density $density

# The entry buffers were fixed for global placement, and legalizing may now move them onto
# free sites.
foreach inst [concat $scan_entry_buffers $record_entry_buffers] {
  $inst setPlacementStatus PLACED
}

# Chains follow the placed flops, so their wires stay short and load no timing path.
# Chain 7 holds the ring_clk flops. No chain may end on a synchronizer first stage,
# which would then drive the scan output as well as its second stage.
scan_stitch [dict create clk {0 1 2 3 4 5 6} ring_clk {7}] 1500 {*_sync.meta*}

estimate_parasitics -placement
repair_design

# setup repair under the constraints' derates, then legal places again
repair_timing -setup
join_port_columns
detailed_placement

# A second setup repair on the legal places. The first one stops early while the reset
# net's long paths still miss, and left the scan paths into banks 0 and 3 up to 60 ps short
# in two of six placements.
estimate_parasitics -placement
repair_timing -setup
join_port_columns
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_placed_timing $build_dir/3_place_timing.rpt
