# Bank power grid: M1/M2 rails, M5 straps over cells and SRAMs, M6 straps as the supply pins

set stage_db $::env(BUILD_DIR)/1_floorplan.odb
source $::env(FLOW_DIR)/ofi_bank/setup.tcl
source $::env(FLOW_DIR)/common/macros.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
# The M6 straps are the bank's supply pins, and the top's drop analysis draws the whole
# bank's current along them to their middles. At 0.544 um they took the top's static drop
# on VSS from 2.0% to 1.8%.
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 bars across the macro; the core's M5 straps pass over them.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# The OFI pair's read and write data run up and down its pin edge, and where they climb over
# the SRAMs on M5 each needs an M6 hop at that edge, where the record crosses on M6 too. The
# M6 straps leave a gap there, from 2 um outside the edge to 3 um over the SRAMs; the OFI
# column's side draws from the top's M7 straps. With the gap ending 1 um over the SRAMs,
# the placement estimate of the 1.3 GHz netlist still read one or two tracks of overflow
# on M6 in the first gcells over the column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_obstructions {}
foreach pattern {*u_ofi_even* *u_ofi_odd*} {
  set box [[find_macro $pattern] getBBox]
  lappend edge_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    [expr {[$box xMin] - round(2.0 * $dbu)}] [$box yMin] [expr {[$box xMin] + round(3.0 * $dbu)}] [$box yMax]]
}
pdngen
foreach obstruction $edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
