# Final timing of a routed level in the functional mode at one corner, in a session of its own

source $::env(FLOW_DIR)/common/kit.tcl

set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)

# The constraints pick the mode from this variable, as at sign-off.
set ::env(SIGNOFF_MODE) func

read_kit_libs $corner
foreach view [string map [list CORNER $corner] $::env(BLOCK_LIBS)] {
  read_liberty $view
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $build_dir/final.def

# The port budgets count from the register nearest the mean clock arrival, which is picked
# from the delays at hand while the constraints are read. So the parasitics come first,
# and again after the constraints, because a load set after them is timed wrongly until
# they are read again.
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# figures, the reference register of the port budgets and the worst paths
set file $build_dir/final_timing_$corner.rpt
set out [open $file w]
set line [format "final %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $line
puts $out $line

# at_mean_arrival keeps the register that it picked for each clock.
if {![array exists ::clock_arrival::chosen]} {
  array set ::clock_arrival::chosen {}
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] name reference
  set line [format "final %s: %s reference %s" $corner $name $reference]
  puts $line
  puts $out $line
}
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_checks -path_delay max -from [all_inputs] -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $file
