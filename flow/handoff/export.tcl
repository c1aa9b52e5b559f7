# Hand-off views of one routed level at one corner: Liberty, and at SS the LEF and netlist

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count 4

set design $::env(DESIGN)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out

read_kit_lefs
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_kit_libs $corner
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)

# Fill and tap cells carry no signal, so the netlist leaves them out.
if {$::env(NETLIST)} {
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
  puts "export: $design.v without [llength $physical] physical cell types"
}

if {$::env(VIEWS)} {
  # As for the partitions, the top's own cell drives each pin, so set_driving_cell is
  # left out, and the ports count from the built tree.
  set block_views 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_kit_rc
  extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

  # The top's own paths set a shorter period than its partitions need, so the view states
  # the longest minimum period of its own paths and the partitions' views.
  set longest 0
  foreach lib $::env(BLOCK_LIBS) {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set periods [regexp -all -inline {related_pin : "clk";\s+timing_type : minimum_period;\s+rise_constraint\(scalar\) \{\s+values\("([0-9.]+)"} $text]
    if {[llength $periods] != 2} {
      error "export: not one minimum period of clk in $lib"
    }
    set longest [expr {max($longest, [lindex $periods 1])}]
  }
  restate_min_period $out/${design}_$corner.lib [dict create clk $longest]
  puts "export: ${design}_$corner.lib"
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "export: $design.lef"
  }
}
