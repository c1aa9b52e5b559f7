# Views of a placed partition for the top: Liberty of one corner, and the LEF from the slow session

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views
file mkdir $views

read_kit_libs $corner
read_db $::env(BUILD_DIR)/3_place.odb

# The constraints leave out set_driving_cell here, because the top's own cell drives each
# pin and a driver in the view would count twice.
set block_views 1
read_sdc $::env(SDC)
set_kit_rc
estimate_parasitics -placement

# One corner a session: with several loaded, every view took the slow clock-to-output.
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
