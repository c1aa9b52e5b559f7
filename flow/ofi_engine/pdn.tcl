# Engine power grid: M8 and M9 mesh, M7 straps down to the partitions' M6 pins and the band

set stage_db $::env(BUILD_DIR)/1_floorplan.odb
source $::env(FLOW_DIR)/ofi_engine/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band and channels: rails, then M5 and M6 straps up to the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset

# Across the whole die. Over a partition the current runs sideways on M8 to the pair over
# its middle, so the M8 and M9 straps are 1.98 um wide, just under the kit's 2 um, and at
# least 1.02 um apart, the spacing of wide metal. M9 straps stand every 7.2 um, so that a
# strap of its own rail lies under every bump of the 43.2 um grid: VSS from 4.32 um, VDD
# from 7.52 um.
add_pdn_stripe -grid core -layer M8 -width 1.98 -spacing 1.02 -pitch 6.0 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.98 -spacing 1.22 -pitch 7.2 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's rules want wider via spacing than pdngen's arrays give: 45 nm between V6 cuts
# and more than the LEF's 57 nm between V8 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 pairs laid out from each one's own outline, down to its M6 supply straps
# and up to M8
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach master {ofi_bank ofi_frontend} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
    -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid $master -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_partition_pitch -offset [m7_partition_offset $width]
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $master -layers {M7 M8}
}

# The channels beside the banks hold no rows, so they get no M5 or M6 straps and are left to
# the wires that run in them. Obstructions keep pdngen out and are removed after it. The ring
# entry rows at the south end of the middle channel keep their straps: the obstruction there
# starts two rows above them, so that the M5 straps reach the top row's rail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set frontend [[$block findInst u_frontend] getBBox]
set channel_obstructions {}
set entry_top 0
set entry_x0 ""
foreach row [$block getRows] {
  if {[string match RING_ENTRY_ROW_* [$row getName]]} {
    set entry_top [expr {max($entry_top, [[$row getBBox] yMax])}]
    set entry_x0 [[$row getBBox] xMin]
  }
}
foreach {west east} {u_bank2 u_bank3 u_bank1 u_bank0} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  foreach {x0 x1} [list [$frontend xMax] [$west_box xMin] [$west_box xMax] [$east_box xMin]] {
    set y0 [$west_box yMin]
    if {$entry_x0 ne "" && $x0 < $entry_x0 && $entry_x0 < $x1 && $y0 == 0} {
      set y0 [expr {$entry_top + round(0.54 * [$block getDbUnitsPerMicron])}]
    }
    foreach layer {M5 M6} {
      lappend channel_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        $x0 $y0 $x1 [$west_box yMax]]
    }
  }
}

# The records of banks 1 and 2 turn from the channel into the band at its mouths, where
# the blockages keep cells out, so the mouths get no M5 or M6 straps either.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach layer {M5 M6} {
    lappend channel_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
