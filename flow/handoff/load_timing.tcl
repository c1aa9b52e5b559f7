# A hand-off level's routed netlist, parasitics and constraints of one corner and mode, read in a fresh session

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set design $::env(DESIGN)
set label "$design $::env(CORNER) $::env(MODE)"

read_kit_lefs
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_kit_libs $::env(CORNER)
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Sign-off writes its constraints in ns and fF.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SDC)
set_cmd_units -time ps -capacitance fF

# Every net with a load, a cell input or an output port, must carry parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} {
    error "load $label: unreadable line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend unannotated [get_full_name $pin]
  }
}
if {[llength $unannotated]} {
  error "load $label: [llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
}

puts [format "load %s: %d instances, parasitics on every loaded net, setup %.1f ps, hold %.1f ps" \
  $label [llength [get_cells *]] [worst_slack -max] [worst_slack -min]]
