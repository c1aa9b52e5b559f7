# Views of a routed partition for the top: Liberty of one corner, and the LEF from the slow session

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views
file mkdir $views

read_kit_libs $corner
read_db $::env(BUILD_DIR)/final.odb

# The top's own cell drives each pin, so the constraints leave set_driving_cell out, and
# the ports count from the built tree.
set block_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_kit_rc
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# One corner a session: with several loaded, every view took the slow clock-to-output.
set liberty_file $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty_file

restate_min_period $liberty_file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
