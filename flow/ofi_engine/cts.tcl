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
join_port_columns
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

# The skew bound keeps the port registers near the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -max_skew 40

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

# Each partition pin is fed from the root of clk by its own chain of buffers.
set root_net [[$roots(clk) findITerm Y] getNet]
set register_tree {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    lappend register_tree [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
foreach iterm $partition_clocks {
  chain_clock_pin [get_pins [[$iterm getInst] getName]/clk] $root_net BUFx12_ASAP7_75t_L partition_clock
}
join_port_columns
detailed_placement

# The port budgets count from the register nearest the mean clock arrival, which is picked
# on the parasitics at hand, so these are set before and after the constraints.
estimate_parasitics -placement
reload_constraints
estimate_parasitics -placement

# Partition pins wired to ports through their port buffers (the west lanes of the front
# end, the east records of banks 0 and 3) have no logic of the top between, so their timing
# rests on where each partition's clock lands against the top's mean arrival. The front
# end's pin cannot come earlier than its chain from the root, so the register tree is
# delayed behind the root until the front end's ingress paths have the most slack, and each
# partition pin then gets the delay cells that give its own port paths the most. Hold on
# the ingress is mended afterwards by delay cells in the port column (repair_port_hold),
# so the front end's balance is judged on setup alone: judged on hold as well, it delayed
# the register tree by seven cells, which the paths from the band into banks 1 and 2 then
# lacked (route-7-engine). The banks keep 10 ps of setup in hand, which routing has moved
# by up to 10 ps. Banks 1 and 2 have no port-wired pins and stay on their chains, and
# their paths to and from the band are repaired with the rest.
set ingress_hold_margin -1000
lassign [port_wired_pins u_frontend] ingress_inputs ingress_outputs
set start [port_wired_slack $ingress_inputs $ingress_outputs $ingress_hold_margin]
lassign [delay_clock_pins register_tree $register_tree BUFx4_ASAP7_75t_L 20 \
  $ingress_inputs $ingress_outputs $ingress_hold_margin $start] slack tree_delays
puts [format "clock balance: register tree behind %d delay cells, front end port-wired slack %.1f ps, was %.1f ps" \
  [llength $tree_delays] $slack $start]
balance_partition_clock u_frontend BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L 10 0 $ingress_hold_margin
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  balance_partition_clock $bank BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L 10 0 -10
}
join_port_columns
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
# place its cells in the fenced port columns, so the ingress gets its own.
set held [ingress_nets $ingress_inputs]
set_dont_touch $held
repair_hold 10 30

repair_design
repair_hold 10 30
unset_dont_touch $held

# Each lane input needs about 50 ps of delay at FF, which costs setup at SS. The SLVT BUFx3
# gives 11 ps at FF for 18 ps at SS, the least setup for its hold of the kit's buffers
# (the RVT BUFx2 takes 32 ps at SS for 17 ps), and its small step leaves less surplus.
repair_port_hold $ingress_inputs 10 BUFx3_ASAP7_75t_SL 10

join_port_columns
detailed_placement
optimize_mirroring
check_placement -verbose
report_scan_enable

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
estimate_parasitics -placement
report_stage cts $build_dir/4_cts_timing.rpt
