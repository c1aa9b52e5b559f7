# Bank clock tree: tree from the stage gates at the south clock pin, repair at SS and FF

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/macros.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/3_place.odb {SS FF}
unset_dont_use [get_lib_cells {*/SDFH*_L */SDFH*_SL}]

# Moves the branch buffer of the SRAM matching PATTERN, which attach_sram_clocks hung on a
# net one level above the registers, LEVELS buffers further up the tree, beside that
# net's driver.
proc raise_sram_clock {pattern levels} {
  set sram_net [[[find_macro $pattern] findITerm clk] getNet]
  set branch_net [[[sram_net_driver $sram_net] findITerm A] getNet]
  set branch [sram_net_driver $branch_net]
  set tree_net [[$branch findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [sram_net_driver $tree_net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tree_net [[$driver findITerm A] getNet]
  }
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $tree_net
  $branch setLocation {*}[net_driver_location $tree_net]
  puts "cts: [$branch getName] moved up to [$tree_net getName]"
}

proc sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A buffer at every port that switches, also where a register drives the port itself:
# the last flop of a scan chain drove scan_out[2] straight, which the electrical check
# counts as logic at the port.
buffer_bare_ports BUFx2_ASAP7_75t_R 1

# SRAM clock pins off the tree
set sram_clocks [detach_sram_clocks]

# The stage gates already stand beside the clock pin, so the ungated trunk is a few
# microns long. The skew bound keeps the port registers near the mean arrival that the
# port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -max_skew 40

# Useful skew in the horizon loop. The stage 6 gate clocks the result registers alone
# (and the instrument and timestamp beside them). Its tree starts one buffer later, which
# clocks them about 10 ps after the other stages at SS, because the loop's second cycle
# (carry-save registers to result) held 22 ps of slack and its first (result to carry-save
# registers) 58 ps on the balanced tree. The skew bound above leaves the tree builder no
# room to do this itself.
set result_gate [get_pins g_stage[6].u_gate.u_icg/GCLK]
lassign [[sta::sta_to_db_inst [get_cells -of_objects $result_gate]] getLocation] gate_x gate_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets -of_objects $result_gate] \
  -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
  -buffer_name result_clock_delay -net_name result_clock

attach_sram_clocks $sram_clocks BUFx8_ASAP7_75t_L

# The timestamp SRAMs are read into the elapsed time and the decay SRAM into the Booth
# digits, both late in their cycles. Clocked a level above the registers, behind 70 to
# 140 um of wire, they came 60 to 80 ps after the registers' mean at SS, and the decay
# address then needed hold delay on its setup path, the elapsed-time index. Their branches
# start two buffers further up.
foreach pattern {*u_ts_even* *u_ts_odd* *u_decay*} {
  raise_sram_clock $pattern 2
}
detailed_placement

# The SDC's loads count only once the parasitics are set again after it.
estimate_parasitics -placement
reload_constraints
estimate_parasitics -placement
report_port_skew cts

# Scan shift is timed on the same tree, so the chains get their hold repair here: with the
# enable left free both the functional and the scan input of every flop are timed.
unset_case_analysis [get_ports scan_en]

repair_design
repair_timing -setup -setup_margin 15

# The SRAM inputs need about 50 ps of hold at every corner, and flat timing reads hold
# inside a partition a few picoseconds worse than the partition alone. The record register
# also writes the state SRAMs, which are clocked well after it, so their hold delay goes
# on branches of their own and the record ports keep none of it.
set record_ports [get_ports out_data*]
keep_port_paths $record_ports BUFx2_ASAP7_75t_R {repair_hold 10}

# Hold cells at SRAM and scan inputs can stand far from their drivers, and the wires to
# them then break the slew limit at SS. The buffers that mend the slew change the hold
# slack, so hold is repaired once more behind them.
repair_design
keep_port_paths $record_ports BUFx2_ASAP7_75t_R {repair_hold 10}

detailed_placement
optimize_mirroring
check_placement -verbose
report_scan_enable

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
estimate_parasitics -placement
report_stage cts $build_dir/4_cts_timing.rpt

# worst record port path
report_checks -corner SS -path_delay max -to $record_ports -fields {slew cap fanout} -digits 1 \
  >> $build_dir/4_cts_timing.rpt
