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

# The writer times internal paths with every output port at the top of its load table
# (the driver's limit, 368.64 fF on a bank record bit) and caps the result at the clock
# period. Record bits that also feed SRAM write data from the port's own net then leave
# the clock period itself as the minimum_period. We replace it with the timer's own
# figure for the register and SRAM paths at the constrained loads.
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
if {![string match {*time_unit : "1ps";*} $liberty]} {
  error "views: $liberty_file is not in ps"
}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  with_output_to_variable report {report_clock_min_period -clocks $clock}
  if {![regexp "(?:^|\n)$name period_min = (\[0-9.\]+) " $report -> period] || $period <= 0} {
    error "views: no minimum period of $name in: $report"
  }

  set pin [get_full_name [get_property $clock sources]]
  set arc [string map [list PIN $pin] {(related_pin : "PIN";\s+timing_type : minimum_period;\s+rise_constraint\(scalar\) \{\s+values\(")([^"]*)("\);\s+\}\s+fall_constraint\(scalar\) \{\s+values\(")[^"]*(")}]
  if {![regexp $arc $liberty -> - written]} {
    error "views: no minimum_period arc on $pin in $liberty_file"
  }
  if {[regsub -all $arc $liberty "\\1$period\\3$period\\4" liberty] != 1} {
    error "views: more than one minimum_period arc on $pin in $liberty_file"
  }
  puts "views: $pin minimum_period $period, written as $written"
}
set channel [open $liberty_file w]
puts -nonewline $channel $liberty
close $channel

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
