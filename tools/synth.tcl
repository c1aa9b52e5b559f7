# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC FILE_LIST [BLACKBOX ..]

lassign $argv top out sdc file_list
set boxes [lrange $argv 4 end]
file mkdir $out

set_thread_count 4

# libraries, slow corner
# LVT is read first: it sets the units (ps, fF) and is the only flavour allowed
# for flops below. RVT and SLVT logic stays available for the critical paths.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Hardened partitions at the top, once their views exist.
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# The SRAMs' views are in ns and pF, so they come last.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

# Every flop must have a scan twin for the swap after the floorplan, so the
# four-drive flops (Q output, no twin) and the latches are barred, and so are
# the scan flops themselves until that swap. Flops are LVT only. The reset
# synchronizers' flop with a clear stays allowed: it is left out of the chains.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDFH* SDFL* DFF*_R DFF*_SL}

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off's register-by-register comparison with the RTL holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files [split [string trim [read [open $file_list]]] "\n"]
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options $files

# constraints, functional mode
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, not from the clock
# pin, so the tree's depth must not be taken off them: clocks arrive as given.
set_clock_latency 0 [all_clocks]

# The clock gates are instantiated by the RTL, each behind ofi_clock_gate.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# results
report_results > $out/results.txt
report_checks -path_count 50 -digits 1 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
