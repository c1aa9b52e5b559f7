# Parasitics of one level for the checks: extracted from its routed database, or estimated from a placed one

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

read_kit_libs SS
read_db $::env(DB)

if {$::env(ESTIMATE)} {
  set_kit_rc
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
}
