# Front-end ECO: repair on extracted parasitics, routing of the changes, fill

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/5_route.odb {SS FF}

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

# Flat timing reads hold inside a partition up to 6 ps worse than the partition alone.
# Hold repair leaves the setup margin as routing's does.
keep_gate_enables [get_ports in?_valid] {
  repair_timing -hold -hold_margin 6 -setup_margin 12 -max_buffer_percent 35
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
