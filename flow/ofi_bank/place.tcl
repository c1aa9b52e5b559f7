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

# Stage clock gates just inside the clock pin on the south edge. The gates of the input
# register and of the decay port are left to placement, beside their registers. Their
# enables come from the in_valid and dcy_req pins, whose budgets count from the registers'
# mean clock arrival, and a gate at the root checks its enable a whole tree earlier than a
# register would.
lassign [port_location clk] clock_x clock_y
place_clock_gates_near $clock_x [expr {$clock_y + 4}] 12 8 *u_*_gate.u_icg

# The gates take the tree's own LVT: the RVT gate's enable setup is 57 to 68 ps at SS,
# the LVT one's 41 to 46 ps.
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# Record buffers. In release 1.3 the record registers gathered at the middle of the column
# height, between the write-data pins of each column's two SRAMs, and their port wires
# bunched where they entered the OFI column on M6, the only horizontal layer over it. A buffer at the end of
# each port's own row, beside the column, makes every wire cross the column straight at its
# pin's height, and leaves the fan-out to the logic's own layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_x [[[find_macro *u_ofi_even*] getBBox] xMin]
set record_buffer BUFx4_ASAP7_75t_R
# The buffers stand 46 sites (2.48 um) back from the row ends. Two sites back, their column
# of via stacks up to M6 shared the first gcells beside the SRAMs with the SRAMs' own data
# wires, and the placement estimate read one or two tracks of vertical overflow there.
set site [[lindex [$block getRows] 0] getSite]
set record_setback [expr {46 * [$site getWidth]}]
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
  lassign [dict get $row_ends $row_y] row_x row_orient
  set x [expr {$row_x - $record_setback - $buffer_width}]
  set db_inst [$block findInst [get_full_name $inst]]
  $db_inst setOrient $row_orient
  $db_inst setLocation $x $row_y
  $db_inst setPlacementStatus FIRM
  incr index
}
puts "record: $index buffers beside the OFI column"

# Tie cells of the SRAMs' unused inputs. Synthesis ties them all to one cell, and timing
# repair gave each input a tie cell of its own, 287 in all, which stood in the first gcells
# outside the halos, where the SRAMs' data wires turn along the pin edges; the placement
# estimate read its overflow there. Each run of six neighbouring inputs (30 fF) gets one
# tie instead, and the repairs leave those nets alone.
set ties_per_cell 6
set tied {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match TIE* [$master getName]]} {
        lassign [$iterm getAvgXY] - pin_x pin_y
        lappend tied [list [$inst getName] $pin_y $iterm [$master getName] [$driver getInst]]
      }
    }
  }
}
set old_ties [lsort -unique [lmap entry $tied {lindex $entry 4}]]
set groups 0
set runs {}
set run {}
foreach entry [lsort -index 0 [lsort -index 1 -integer $tied]] {
  lassign $entry macro - iterm master
  if {[llength $run] == $ties_per_cell || ([llength $run] && [lindex $run 0 0] ne "$macro $master")} {
    lappend runs $run
    set run {}
  }
  lappend run [list "$macro $master" $iterm]
}
lappend runs $run
foreach run $runs {
  lassign [lindex $run 0 0] macro master
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_tie_$groups]
  set net [odb::dbNet_create $block sram_tie_net_$groups]
  [lindex [$tie getITerms] [lsearch -exact [lmap term [$tie getITerms] {$term isOutputSignal}] 1]] \
    connect $net
  foreach pair $run {
    set iterm [lindex $pair 1]
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch 1
  incr groups
}
foreach inst $old_ties {
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
puts "ties: [llength $tied] SRAM inputs on $groups tie cells"

global_placement -timing_driven -density $density

# Chains follow the placed flops, so their wires stay short and load no timing path.
scan_stitch [dict create clk {0 1 2 3}] 1500

# Spare cells for metal-only changes, about 1% of the routed level. XOR, XNOR and MAJ
# rebuild an adder bit.
source $::env(FLOW_DIR)/common/spares.tcl
set spare_mix {
  INVx2_ASAP7_75t_R 3 BUFx4_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1
  XNOR2x1_ASAP7_75t_R 1 MAJx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 2 ICGx1_ASAP7_75t_R 1
}
insert_spare_cells $spare_mix 20 40

estimate_parasitics -placement
repair_design

# Setup repair under the constraints' derates, then legal places again. The clocks are
# ideal here, and the tree later puts 40 to 50 ps of skew and derate on the horizon loop's
# paths, which run between the gated trees of stages 4, 5 and 6, so the repair aims past it.
repair_timing -setup -setup_margin 30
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
