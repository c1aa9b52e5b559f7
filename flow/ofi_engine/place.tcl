# Engine placement: timing-driven placement, scan chains by location, repair, legal places

set stage_db $::env(BUILD_DIR)/2_pdn.odb
source $::env(FLOW_DIR)/ofi_engine/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/regions.tcl
source $::env(FLOW_DIR)/ofi_engine/stage.tcl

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
# The lanes' valid inputs get the LVT BUFx4 too. They reach the skids' clock gates and
# registers, and set the latest that the top may clock the front end ahead of its register
# tree, while the data inputs, on the RVT BUFx2, set the earliest.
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
  if {[string match in?_valid [$bterm getName]]} {
    set port_cell BUFx4_ASAP7_75t_L
  }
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

# Each port column is a fence of its own that holds the port buffers and the cells on their
# nets alone. Without them the placer spread some 800 cells of the band into the west column,
# and later repairs their buffers, whose wires then had to cross the front end, where M6 is
# the partition's and no other horizontal layer is free. With both columns in one region, the
# legalizer could put a lane's hold cell into the east column, across the die (place-9-engine).
# The general hold repair inserts nothing where a fence leaves it no room, so the lane nets get
# their hold cells from repair_port_hold, and join_port_fences takes in whatever other repairs
# put on them.
set column_boxes {west {} east {}}
foreach row [$block getRows] {
  if {[string match PORT_ROW_* [$row getName]]} {
    set box [$row getBBox]
    set side [expr {[$box xMin] < [$die xCenter] ? "west" : "east"}]
    dict lappend column_boxes $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach side {west east} {
  set region [odb::dbRegion_create $block port_columns_$side]
  $region setRegionType EXCLUSIVE
  set run {}
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 [dict get $column_boxes $side]]] {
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
  odb::dbGroup_create $region port_columns_$side
}
foreach inst $port_buffers {
  set side [expr {[[$inst getBBox] xMin] < [$die xCenter] ? "west" : "east"}]
  [$block findGroup port_columns_$side] addInst $inst
}

# The clock rises in the channel between the bank columns to the middle of the band, where
# the top's clock gates sit.
set band_bottom [expr {[[[$block findInst u_bank3] getBBox] yMax] / double($dbu)}]
set band_top [expr {[[[$block findInst u_bank0] getBBox] yMin] / double($dbu)}]
lassign [port_location clk] clock_x -
place_clock_gates_near $clock_x [expr {($band_bottom + $band_top) / 2}] 20 14

# The south ports under banks 2 and 3 are reached on M7 alone, across the bank, before a
# cell can stand on the wire. Each gets a buffer in the first row above its bank, straight
# over its pin, and the wire down to the pin is held. Left to the placer, the first buffer
# of a scan input stood further along the band, and the longer port wire, driven from
# outside, cost the paths into bank 3 up to 80 ps at SS in their first stage. Other ports'
# repair buffers stood in the port column or among the band stages, and the global router
# then reached the pin with a jog over the bank, where no horizontal layer is free.
set scan_entry_buffers {}
set fixed_in_rows {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    lappend fixed_in_rows $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # the ports of the top's own chains 0 to 7 are wired when the chains are stitched
  if {[sta::is_clock_src [sta::find_pin [$bterm getName]]]
      || [regexp {^scan_(in|out)\[([0-7])\]$} [$bterm getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin yMin] != [$die yMin]} {
    continue
  }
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
  set rows {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] >= [$below yMax] && [$box yMin] < [$below yMax] + 22 * $dbu \
        && [$box xMin] <= [$pin xCenter] && [$pin xCenter] < [$box xMax]} {
      lappend rows [list [$box yMin] $candidate]
    }
  }
  set row [lindex [lsort -integer -index 0 $rows] 0 1]
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  if {[$bterm getIoType] eq "INPUT"} {
    set cell [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name scan_entry -net_name scan_entry_net]
  } else {
    set cell [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -buffer_name scan_entry -net_name scan_entry_net]
  }
  # The buffer's pin on the port's net stands over the port, in its routing cell, and the
  # buffer stays there: moved or resized by a site or two, the route came down one cell
  # beside the port and turned over the bank.
  set inst [$block findInst [get_name $cell]]
  $inst setOrient [$row getOrient]
  $inst setLocation $row_x [[$row getBBox] yMin]
  set port_side [$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]]
  set offset [expr {[[$port_side getBBox] xCenter] - $row_x}]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach entry [lsort -integer -index 0 $rows] {
    set candidate [lindex $entry 1]
    set row_y [lindex $entry 0]
    foreach shift {0 1 -1 2 -2} {
      set x [expr {$row_x + (round(([$pin xCenter] - $offset - $row_x) / double($site)) + $shift) * $site}]
      set free 1
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] <= $row_y && $row_y < [$box yMax] && [$box xMin] < $x + $width && $x < [$box xMax]} {
          set free 0
        }
      }
      foreach other [concat $fixed_in_rows $scan_entry_buffers] {
        set box [$other getBBox]
        if {[$box yMin] == $row_y && [$box xMin] < $x + $width && $x < [$box xMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $x $row_y $candidate]
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no free place above the south port [$bterm getName]"
  }
  lassign $best x row_y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set_dont_touch $cell
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  lappend scan_entry_buffers $inst
}
puts "place: [llength $scan_entry_buffers] south port buffers above banks 2 and 3"

# The ring inputs whose pins fall in the middle channel get their buffer in the ring entry
# rows at the channel's south end (floorplan.tcl), at the free site nearest the pin, held
# there with the wire to the pin. A fence of their own keeps every other cell out of the
# rows, so that the spares and repair cells stay in the band.
set entry_rows {}
foreach row [$block getRows] {
  if {[string match RING_ENTRY_ROW_* [$row getName]]} {
    lappend entry_rows [list [[$row getBBox] yMin] $row]
  }
}
set entry_rows [lsort -integer -index 0 $entry_rows]
if {![llength $entry_rows]} {
  error "no ring entry rows"
}
set site_width [[[lindex $entry_rows 0 1] getSite] getWidth]
set entry_box [[lindex $entry_rows 0 1] getBBox]
set entry_x0 [$entry_box xMin]
set entry_x1 [$entry_box xMax]
set entry_y1 [[[lindex $entry_rows end 1] getBBox] yMax]
set channel_x0 [[[$block findInst u_bank2] getBBox] xMax]
set channel_x1 [[[$block findInst u_bank3] getBBox] xMin]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= $entry_y1 && [$box xMin] >= $entry_x0 && [$box xMax] <= $entry_x1} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set entry_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [sta::is_clock_src [sta::find_pin [$bterm getName]]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin yMin] == [$die yMin] && [$pin xCenter] > $channel_x0 && [$pin xCenter] < $channel_x1} {
    lappend entry_pins [list [$pin xCenter] $bterm]
  }
}
set entry_region [odb::dbRegion_create $block ring_entry]
$entry_region setRegionType EXCLUSIVE
odb::dbBox_create $entry_region $entry_x0 0 $entry_x1 $entry_y1
set entry_group [odb::dbGroup_create $entry_region ring_entry]
set ring_entry_buffers {}
set ring_entry_locations {}
foreach entry [lsort -real -index 0 $entry_pins] {
  lassign $entry pin_x bterm
  set net [$bterm getNet]
  set cell [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name ring_entry -net_name ring_entry_net]
  set inst [$block findInst [get_name $cell]]
  set master [$inst getMaster]
  set width [$master getWidth]
  set row_probe [lindex $entry_rows 0 1]
  $inst setOrient [$row_probe getOrient]
  $inst setLocation $entry_x0 0
  set offset [expr {[[[$inst findITerm A] getBBox] xCenter] - $entry_x0}]
  set best ""
  foreach row_entry $entry_rows {
    lassign $row_entry row_y row
    for {set x $entry_x0} {$x + $width <= $entry_x1} {incr x $site_width} {
      set free 1
      foreach box $taken {
        lassign $box x0 y0 x1
        if {$y0 == $row_y && $x0 < $x + $width && $x < $x1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set cost [expr {abs($x + $offset - $pin_x) + ($row_y - [$die yMin])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $row_y $row]
      }
    }
  }
  if {$best eq ""} {
    error "no free place in the ring entry rows for [$bterm getName]"
  }
  lassign $best - x row_y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  lappend taken [list $x $row_y [expr {$x + $width}]]
  $entry_group addInst $inst
  set_dont_touch $cell
  set_dont_touch [get_nets [$net getName]]
  lappend ring_entry_buffers $inst
  lappend ring_entry_locations [list $x $row_y]
}
puts "place: [llength $ring_entry_buffers] ring entry buffers at the south end of the middle channel"

# The records of banks 1 and 2 get their buffers at the mouths with the clock tree. Until
# then their nets are held, so that repair leaves no chains at the mouths.
set record_entry_buffers {}
foreach bank {u_bank1 u_bank2} {
  foreach iterm [[$block findInst $bank] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" \
        && [string match out_* [[$iterm getMTerm] getName]]} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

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

# The ring entry buffers stay movable through global placement, which stops on a fence that
# holds fixed cells alone, and go back to their sites beside the pins for good.
foreach inst $ring_entry_buffers location $ring_entry_locations {
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
}

# The mouth buffers were fixed for global placement, and legalizing may now move them onto
# free sites.
foreach inst $record_entry_buffers {
  $inst setPlacementStatus PLACED
}

# Chains follow the placed flops, so their wires stay short and load no timing path.
# Chain 7 holds the ring_clk flops. No chain may end on a synchronizer first stage,
# which would then drive the scan output as well as its second stage.
scan_stitch [dict create clk {0 1 2 3 4 5 6} ring_clk {7}] 1500 {*_sync.meta*}

# Spare cells for metal-only changes, about 1% of the routed level, with more selects
# and buffers than the partitions' mix. The spare flops are on clk.
source $::env(FLOW_DIR)/common/spares.tcl
set spare_mix {
  INVx2_ASAP7_75t_R 3 BUFx4_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L 2 ICGx1_ASAP7_75t_R 1
}
insert_spare_cells $spare_mix 14 50

estimate_parasitics -placement
repair_design

# setup repair under the constraints' derates, then legal places again
repair_timing -setup
join_port_fences
detailed_placement

# A second setup repair on the legal places. The first one stops early while the reset
# net's long paths still miss, and left the scan paths into banks 0 and 3 up to 60 ps short
# in two of six placements.
estimate_parasitics -placement
repair_timing -setup
join_port_fences
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
estimate_parasitics -placement
report_placed_timing $build_dir/3_place_timing.rpt
