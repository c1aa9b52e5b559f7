# Parasitics of a routed level for its final timing, extracted once for every corner

source $::env(FLOW_DIR)/common/kit.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final.def

# The DEF carries no via resistance. The kit's values are set in the units of its Liberty.
read_kit_libs SS
set_kit_rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
