# Flat timing of the engine at one corner and mode: every level's netlist and parasitics

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set label "$corner $mode"
set note [expr {$::env(ESTIMATE) ? " (estimate: the top is placed, not routed)" : ""}]

read_kit_lefs
read_kit_libs $corner
foreach netlist $::env(PARTITION_NETLISTS) {
  read_verilog $netlist
}
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

# A partition's parasitics are read once for each of its instances, then the top's own.
# The linker names the module of every further instance after it (ofi_bank_u_bank1).
set partition_spefs [dict create {*}$::env(PARTITION_SPEFS)]
set instances {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set module [get_property $cell ref_name]
  set spef ""
  dict for {partition file} $partition_spefs {
    if {$module eq $partition || $module eq "${partition}_$name"} {
      set spef $file
    }
  }
  if {$spef eq ""} {
    error "flat: no parasitics for $name ($module)"
  }
  read_spef -path $name $spef
  lappend instances $name
}
if {![llength $instances]} {
  error "flat: the top's netlist has no partition instance"
}
read_spef $::env(TOP_SPEF)
puts "flat $label: partitions [join [lsort $instances] {, }]"

# The placed top has no clock tree, so its estimate keeps the clocks ideal, as the
# placement reports do. The built top times its propagated tree.
if {!$::env(ESTIMATE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {!$::env(ESTIMATE)} {
  set_propagated_clock [all_clocks]
}

# Drivers without parasitics are tolerated only where their net loads nothing, such as
# an adder's unused carry output.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL"} {
    error "flat: unreadable line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net]])} {
    lappend unannotated [get_full_name $pin]
  }
}
set count [llength $unannotated]
puts "flat $label: $count loaded nets without parasitics [lrange $unannotated 0 4]"
if {$count && !$::env(ESTIMATE)} {
  error "flat: $count loaded nets have no parasitics, such as [lindex $unannotated 0]"
}

set report [open $::env(REPORT) w]
puts $report $annotation
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $::env(REPORT)

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set line [format "flat %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)%s" \
  $label $setup $setup_tns $hold $hold_tns $note]
puts $line
set result [open $::env(RESULT) w]
puts $result $line
close $result
