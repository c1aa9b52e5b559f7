# Bank ECO: repair on extracted parasitics, routing of the changes, fill

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/5_route.odb {SS FF}
unset_dont_use [get_lib_cells {*/SDFH*_L */SDFH*_SL}]

# port budgets from the extracted tree
extract_routed
reload_constraints
extract_routed
report_port_skew routed
unset_case_analysis [get_ports scan_en]
report_stage routed $build_dir/6_eco_input_timing.rpt

# Repair on the extracted wires. The router takes the wires off every net that a repair
# changes, and the incremental global route gives those nets new guides.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 12

# The SRAM inputs need about 50 ps of hold at every corner, and flat timing reads hold
# inside a partition a few picoseconds worse than the partition alone. The record ports
# keep none of it, as in the clock tree stage.
set record_ports [get_ports out_data*]
keep_port_paths $record_ports BUFx2_ASAP7_75t_R {
  repair_timing -hold -hold_margin 10
}
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build_dir/final_drc.rpt -verbose 1

check_antennas -report_file $build_dir/final_antenna.rpt

# Fill cells have no metal of their own above the rails, so they cannot touch the routes.
# Each threshold voltage needs its own, because the implant must continue along the row.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_routed
report_stage route $build_dir/final_timing.rpt

# worst record port path
report_checks -corner SS -path_delay max -to $record_ports -fields {slew cap fanout} -digits 1 \
  >> $build_dir/final_timing.rpt
