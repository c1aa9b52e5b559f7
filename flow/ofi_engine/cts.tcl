# Engine clock tree: clk from the south pin to the band, balanced against the partitions' own latency

source $::env(FLOW_DIR)/ofi_engine/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count 4

open_engine_stage $build_dir/3_place.odb {SS FF}

# a buffer at every port that switches
buffer_bare_ports BUFx2_ASAP7_75t_R

# The records of banks 1 and 2 come up the middle channel, where no row can take a buffer,
# and placement held their nets. Each now gets one buffer beyond the mouth's blockage, in
# rows over the channel, the longest wire nearest the blockage, and its wire up the channel
# stays held: repair put a pair of buffers on it in every round and could only place them
# beside the others. All at one point, the 444 buffers of a bank took 240 um of row there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set record_count 0
foreach {bank east_bank} {u_bank1 u_bank0 u_bank2 u_bank3} {
  set bank_box [[$block findInst $bank] getBBox]
  set mouth ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$bank_box xMax] && [$bank_box xMax] <= [$box xMax] \
        && ([$box yMax] == [$bank_box yMin] || [$box yMin] == [$bank_box yMax])} {
      set mouth $box
    }
  }
  if {$mouth eq ""} {
    error "no mouth blockage at $bank"
  }
  set below [expr {[$mouth yMax] == [$bank_box yMin]}]
  set pins {}
  foreach pin [get_pins $bank/out_*] {
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] - - pin_y
    lappend pins [list $pin [expr {abs($pin_y - ($below ? [$mouth yMax] : [$mouth yMin]))}]]
  }
  set x0 [expr {[$bank_box xMax] + round(0.3 * $dbu)}]
  set x1 [expr {[[[$block findInst $east_bank] getBBox] xMin] - round(0.3 * $dbu)}]
  set pitch [expr {round(0.7 * $dbu)}]
  set per_row [expr {($x1 - $x0) / $pitch}]
  set index 0
  foreach entry [lsort -real -decreasing -index 1 $pins] {
    set pin [lindex $entry 0]
    set row [expr {$index / $per_row}]
    set x [expr {$x0 + ($index % $per_row) * $pitch}]
    set y [expr {$below ? [$mouth yMin] - ($row + 1) * $row_height : [$mouth yMax] + $row * $row_height}]
    set net [get_nets -of_objects $pin]
    unset_dont_touch $net
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net $net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name record_buffer -net_name record_net
    set_dont_touch [get_nets -of_objects $pin]
    incr index
  }
  incr record_count $index
}
puts "records: $record_count buffers at the mouths"
join_port_fences
detailed_placement

# Partition clock pins stay off the tree while it is built. Balanced against a bank's view
# latency (that of its SRAMs, 323 ps at SS), the tree hung the banks on its fourth level
# and delayed the top's registers to about 650 ps at SS, where they alone need about 450.
# Every port budget counts from those registers, and a partition pin is timed against
# them at 5% derate with no common-path credit, so that insertion narrowed the front
# end's ingress window at both ends.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_clocks $iterm
    $iterm disconnect
  }
}

# The skew bound keeps the port registers near the mean arrival. The tree is built of SLVT
# buffers, whose delay changes less from FF to SS than that of LVT ones. The front end's clock
# runs through long wires in its chain and in its own tree, which also change less, so its
# capture and the register tree then keep their offset across the corners. With LVT buffers
# the lane window (setup at SS plus 1.92 times hold at FF) was 1 ps wide, and 37 ps with SLVT
# (runs/ingress-1-engine.rst).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers -max_skew 40

# A buffer below the root that drives one other buffer only adds delay that every sink
# shares, and on the port paths into a partition it is derated on both sides. Such buffers
# are taken out, and the root keeps the port's long channel wire apart from the tree.
set trunk_buffers {}
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set root ""
  set previous ""
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {$previous ne ""} {
      lappend trunk_buffers [get_cells [$previous getName]]
    }
    if {$root eq ""} {
      set root $inst
    } else {
      set previous $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {$root eq ""} {
    error "no root buffer on $clock"
  }
  set roots($clock) $root
}
if {[llength $trunk_buffers]} {
  remove_buffers {*}$trunk_buffers
}
puts "cts: [llength $trunk_buffers] trunk buffers below the roots taken out"

# The register tree and every partition pin hang below the tree's target cells. The port
# budgets count from the register tree, and each partition pin's chain then starts where the
# register tree starts, so a change of the target moves the partitions and the budgets'
# reference together. With the banks fed from the root, one target cell less cost the records
# of banks 0 and 3 35 ps of setup at SS (runs/ingress-5-engine.rst).
set root_net [[$roots(clk) findITerm Y] getNet]
set register_tree {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    lappend register_tree [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
set tree_shift [expr {[info exists ::env(TREE_SHIFT)] ? $::env(TREE_SHIFT) : 0}]
set target_count [expr {1 + $tree_shift}]
set target_net $root_net
for {set index 0} {$index < $target_count} {incr index} {
  set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $register_tree \
    -buffer_name clock_delay_target -net_name clock_delay_target_net]
  set target_net [[[$block findInst [get_name $inst]] findITerm Y] getNet]
}
puts "clock balance: $target_count target cells, tree shift $tree_shift"
# The front end's chain is of RVT cells, which widens the lane window by another 6 ps.
foreach iterm $partition_clocks {
  set partition [[$iterm getInst] getName]
  set buffer [expr {$partition eq "u_frontend" ? "BUFx12_ASAP7_75t_R" : "BUFx12_ASAP7_75t_L"}]
  chain_clock_pin [get_pins $partition/clk] $target_net $buffer partition_clock
}
join_port_fences
detailed_placement

# The port budgets count from the register nearest the mean clock arrival, which is picked
# on the parasitics at hand, so these are set before and after the constraints.
estimate_parasitics -placement
reload_constraints
estimate_parasitics -placement

# The front end's capture sits a number of delay cells ahead of the register tree, which is
# chosen on both corners at once: setup at SS and hold at FF of the lane data and valid
# (front_end_score). Each cell moves the register tree by about 21 ps at SS and 13 ps at FF.
# The table of every count is kept in the log. REGISTER_DELAYS fixes the count for a run
# that moves the target alone.
lassign [port_wired_pins u_frontend] ingress_inputs ingress_outputs
set tree_delays {}
set best_score -1e30
set best_count 0
set fixed_count [expr {[info exists ::env(REGISTER_DELAYS)] ? $::env(REGISTER_DELAYS) : ""}]
set last_count [expr {$fixed_count eq "" ? 14 : $fixed_count}]
for {set count 0} {$count <= $last_count} {incr count} {
  if {$count > 0} {
    lappend tree_delays [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $register_tree \
      -buffer_name clock_delay_register_tree -net_name clock_delay_net_register_tree]
  }
  set window [front_end_window]
  set score [front_end_score $window]
  puts [format "clock balance: register tree behind %d cells, mean %.1f ps at SS and %.1f ps at FF, score %.1f ps: %s" \
    $count [mean_clock_arrival clk SS] [mean_clock_arrival clk FF] $score [format_window $window]]
  if {$score > $best_score} {
    set best_score $score
    set best_count $count
  }
}
if {$fixed_count ne ""} {
  set best_count $fixed_count
}
if {[llength $tree_delays] > $best_count} {
  remove_buffers {*}[lrange $tree_delays $best_count end]
}
puts [format "clock balance: register tree behind %d delay cells, front end score %.1f ps" $best_count \
  [front_end_score [front_end_window]]]

# The banks follow the register tree: each bank pin gets the delay cells that give the paths
# across its edge the most slack, setup at SS against hold at FF with 10 ps in hand.
# BANK_DELAYS fixes the four counts.
set bank_counts [expr {[info exists ::env(BANK_DELAYS)] ? $::env(BANK_DELAYS) : {{} {} {} {}}}]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} count $bank_counts {
  balance_boundary_clock $bank BUFx4_ASAP7_75t_L 12 10 $count
}

puts [format "clock balance: front end window %s" [format_window [front_end_window]]]
join_port_fences
detailed_placement
estimate_parasitics -placement
report_engine_port_skew cts

# Scan shift is timed on the same tree, so the chains get their hold repair here: with the
# enable left free both the functional and the scan input of every flop are timed.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
repair_timing -setup

# Hold into the partitions is read from their views, which flat timing reads a few
# picoseconds worse, so the margin matches the partitions' own. The general repair cannot
# place its cells in the fenced port columns, so the ingress gets its own. The lanes' ready
# outputs are held from it too: its buffers there cost 137 ps at SS for about 30 ps of hold
# at FF, and flat timing then missed setup at in1_ready by 0.1 ps (signoff-10).
set ready_ports [lmap port {in0_ready in1_ready in2_ready in3_ready} {sta::find_pin $port}]
set held [concat [ingress_nets $ingress_inputs] [ingress_nets $ready_ports]]
set_dont_touch $held
repair_hold 10 30

repair_design
repair_hold 10 30
unset_dont_touch $held

# A lane input that still lacks a few picoseconds of hold at FF gets one SLVT BUFx3 (11 ps at
# FF for 18 ps at SS), the least setup for its hold of the kit's buffers. With the capture
# ahead of the register tree, 545 such cells went on the 840 lane inputs
# (runs/ingress-5-engine.rst).
repair_port_hold $ingress_inputs 10 BUFx3_ASAP7_75t_SL 10
repair_port_hold $ready_ports 10 BUFx3_ASAP7_75t_SL 10

join_port_fences
detailed_placement
optimize_mirroring
check_placement -verbose
report_scan_enable

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
estimate_parasitics -placement
report_stage cts $build_dir/4_cts_timing.rpt
