# Bank clock tree: tree from the stage gates at the south clock pin, repair at SS and FF

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/3_place.odb {SS FF}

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

attach_sram_clocks $sram_clocks BUFx8_ASAP7_75t_L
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
repair_timing -setup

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
