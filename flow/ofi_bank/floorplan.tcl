# Bank floorplan: outline from the cells, SRAM columns on the west and east edges, pins, taps, scan flops

source $::env(FLOW_DIR)/ofi_bank/setup.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# macros
set ofi_even [find_macro *u_ofi_even*]
set ofi_odd [find_macro *u_ofi_odd*]
set ema_even [find_macro *u_ema_even*]
set ema_odd [find_macro *u_ema_odd*]
set ts_even [find_macro *u_ts_even*]
set ts_odd [find_macro *u_ts_odd*]
set decay [find_macro *u_decay*]
lassign [macro_size $ofi_even] state_width state_height
lassign [macro_size $ts_even] table_width stamp_height
lassign [macro_size $decay] - decay_height

# Outline. Utilization counts cells and macros over the core, as sign-off does. The state
# SRAMs stand in two columns of two on the west and east edges, pins facing the logic
# between them, the EMA pair west and the OFI pair east, where the record crosses the
# column to its pins. The tables stand back to back at the middle of the north edge. The
# height is that of a column with room for rows above it. The width is release 1.3's,
# which gave 63% with the cells of the 1.2 GHz grade, plus the record strip. The engine's
# floorplan is built around this outline, so it stays for the 1.3 GHz grade, whose cells
# fill the core a little further.
set logic_width 177.984
set strap_pitch 2.16
lassign [design_areas] cell_area macro_area
# The lowest pin of a stacked SRAM lies 0.048 um above its edge, and the SRAM below keeps
# 0.072 um of spacing to its obstruction, so abutted SRAMs left two M4 spacing violations.
# A gap of two M4 pitches between them routes clean. A mirrored SRAM's pins fall half an
# M4 track off the grid, so the upper SRAM of a column stands 0.024 um higher still.
set stack_gap 0.096
set mirror_shift 0.024
set column_height [expr {2 * $state_height + $stack_gap + $mirror_shift}]
set height [mirror_rows_height [expr {max(130.0, $column_height + 3.0)}]]
lassign [core_inside 0 $height] core_x core_y - core_top
# The SRAMs block M1 to M4 over their whole area, so a column at the east edge would leave
# the record only M6 for its pins. Those pins were too close for the top's M7 vias and met
# its M6 straps. A strip of 1.296 um east of the OFI column instead carries the record
# down from M6 to M4 pins, which the top reaches from M3 and M5 in its channel and port
# column.
set record_strip 1.296
set width [expr {$logic_width + $record_strip}]
set die_goal 30800
if {$width * $height > $die_goal} {
  error [format "outline of %.3f x %.3f um is %.0f um2, over the goal of %d" $width $height \
    [expr {$width * $height}] $die_goal]
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [core_inside $width $height] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
set_layer_ranges
set start [expr {($cell_area + $macro_area) / ($width - 2 * $core_x) / ($core_top - $core_y)}]
puts [format "outline: %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area [expr {100.0 * $start}]]

# The specification's starting utilization. The outline is fixed, so the cells must not
# start more than five points above it, the floorplan check's tolerance.
set utilization 0.63
if {$start > $utilization + 0.05} {
  error [format "cells start at %.1f%% of the fixed outline's core, over %.0f%%" [expr {100.0 * $start}] \
    [expr {100.0 * ($utilization + 0.05)}]]
}

# State columns. The lower SRAM of each column is as drawn (OFI, pins west) or mirrored
# about Y (EMA, pins east), and the upper one is also mirrored about X, so that both SRAMs'
# address, control and clock pins meet at the column's middle. Macro corners on the 0.048 um
# grid put the SRAM pins on M4 tracks.
set column_y [snap_up $core_y 0.048]
set upper_y [expr {$column_y + $state_height + $stack_gap + $mirror_shift}]
set west_x $core_x
set east_x [snap_down [expr {$width - $core_x - $record_strip - $state_width}] 0.048]
foreach {inst orientation x y} [list \
    $ema_even MY $west_x $column_y \
    $ema_odd R180 $west_x $upper_y \
    $ofi_even R0 $east_x $column_y \
    $ofi_odd MX $east_x $upper_y] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Tables on the north edge, the decay SRAM facing west and the timestamp pair east, back
# to back at the middle of the logic. Their corners on the M5 strap grid keep every strap
# wholly on or off a macro.
set logic_west [expr {$west_x + $state_width}]
set middle [expr {($logic_west + $east_x) / 2.0}]
# The global router's gcells are 0.57 um wide from the die's origin. A pin edge a few
# hundredths past a gcell boundary leaves its pins' access in a gcell that lies almost
# wholly over the SRAM, where only M5 and M6 are free, and the decay SRAM's edge at the
# middle (0.03 um past) was where the placement estimate most often read overflow. Of the
# strap positions next to the middle, the tables take the one whose two pin edges keep the
# most of their gcells outside the SRAMs.
set gcell 0.57
set decay_x ""
set best_open 0
foreach step {-1 0 1 2} {
  set x [expr {[snap_down [expr {$middle - $table_width}] $strap_pitch] + $step * $strap_pitch}]
  set decay_open [expr {fmod($x, $gcell)}]
  set stamp_open [expr {$gcell - fmod($x + 2 * $table_width, $gcell)}]
  if {min($decay_open, $stamp_open) > $best_open} {
    set decay_x $x
    set best_open [expr {min($decay_open, $stamp_open)}]
  }
}
set stamp_x [expr {$decay_x + $table_width}]
set decay_y [snap_down [expr {$core_top - $decay_height}] 0.048]
set stamp_y [snap_down [expr {$core_top - 2 * $stamp_height - $stack_gap}] 0.048]
place_macro -macro_name [$decay getName] -location [list $decay_x $decay_y] -orientation R0 -exact
place_macro -macro_name [$ts_even getName] -location [list $stamp_x $stamp_y] -orientation MY -exact
place_macro -macro_name [$ts_odd getName] \
  -location [list $stamp_x [expr {$stamp_y + $stamp_height + $stack_gap}]] -orientation MY -exact
foreach inst [list $ofi_even $ofi_odd $ema_even $ema_odd $ts_even $ts_odd $decay] {
  $inst setPlacementStatus FIRM
}
puts [format "columns at x = %.3f and %.3f um, tables at x = %.3f um, logic %.2f um wide" \
  $west_x $east_x $decay_x [expr {$east_x - $logic_west}]]

# rows, 2 um keep-outs around the SRAMs, and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Inputs, clock, configuration and scan on the south edge between the columns; the record
# on the east edge on M4. The top's port column ties its M5 supply pair to every rail with
# a via stack, whose M4 pad blocks each track within 0.048 um of a row boundary, so the
# record pins keep off those tracks. Rows meet rows at both orientations of the bank.
set south [read_pin_order $::env(FLOW_DIR)/ofi_bank/pins_south.txt]
place_edge_pins $south south M5 [expr {$logic_west + 2}] [expr {$east_x - 2}]
set row_height 0.27
set row_boundaries {}
for {set y 0} {$y <= $height + 1e-6} {set y [expr {$y + $row_height}]} {
  lappend row_boundaries [list $y $y]
}
set east [read_pin_order $::env(FLOW_DIR)/ofi_bank/pins_east.txt]
place_edge_pins_free [lreverse $east] east M4 2 [expr {$height - 2}] $row_boundaries
check_pins_placed

scan_swap_flops

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
