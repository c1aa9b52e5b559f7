# Front-end clock tree: tree from the lane gates at the east clock pin, repair at SS and FF

source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_stage $build_dir/3_place.odb {SS FF}

# A buffer at every port that switches. Repairs may not resize the port buffers, and the
# LVT BUFx3 is 11 ps faster at SS than the RVT BUFx2 on the evN_advance and inN_valid
# inputs, whose budgets leave the least time inside the front end.
buffer_bare_ports BUFx3_ASAP7_75t_L

# The lane gates already stand beside the clock pin, so the ungated trunk is a few
# microns long. The skew bound keeps the port registers near the mean arrival that the
# port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -max_skew 40

# The SDC's loads count only once the parasitics are set again after it.
estimate_parasitics -placement
reload_constraints
estimate_parasitics -placement
report_port_skew cts

# Scan shift is timed on the same tree, so the chains get their hold repair here: with the
# enable left free both the functional and the scan input of every flop are timed.
unset_case_analysis [get_ports scan_en]

repair_design

# The gated branches end up to 60 ps apart, and the lane gates are clocked about 240 ps
# before their registers, so repair may again trade more area for slack, as at placement.
set_opt_config -area_per_period 20
repair_timing -setup

# Flat timing reads hold inside a partition up to 6 ps worse than the partition alone.
# Every scan link of the strip's 12,600 flops misses hold at FF by a few picoseconds, so
# the hold cells may pass a fifth of the cells; the margin stays at 6 ps, or they would
# fill the rows.
# Each inN_valid reaches the skid's 26 slice gates and three registers. Whatever hold
# delay it needs goes on the registers' own branches (see the budget in the SDC).
set valid_ports [get_ports in?_valid]
keep_gate_enables $valid_ports {repair_hold 6 35}

# Hold cells at scan and ingress inputs can stand far from their drivers, and the wires to
# them then break the slew limit at SS. The buffers that mend the slew change the hold
# slack, so hold is repaired once more behind them.
repair_design
keep_gate_enables $valid_ports {repair_hold 6 35}

detailed_placement
optimize_mirroring
check_placement -verbose
report_scan_enable

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
estimate_parasitics -placement
report_stage cts $build_dir/4_cts_timing.rpt
