# Bank floorplan: outline from the cells, SRAMs on the north and west edges, pins, taps, scan flops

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

# Outline. Utilization counts cells and macros over the core, as sign-off does. The height
# is the planned 130 um unless the west column of table SRAMs needs more; the width
# gives the target utilization. The north row has three gaps: beside the west column,
# between the two SRAM pairs, and at the east edge. Logic columns of 18 um (14 um rows
# inside 2 um keep-outs) are used when they cost at most a tenth more width, else the
# first two gaps are 10 um routing channels without rows and the east gap takes the rest.
set utilization 0.63
set finger 18.0
set channel 10.0
set strap_pitch 2.16
lassign [design_areas] cell_area macro_area
# The lowest pin of a stacked SRAM lies 0.048 um above its edge, and the SRAM below keeps
# 0.072 um of spacing to its obstruction, so abutted SRAMs left two M4 spacing violations.
# A gap of two M4 pitches between them routes clean.
set stack_gap 0.096
set column_height [expr {$decay_height + 2 * $stamp_height + 2 * $stack_gap}]
set height [mirror_rows_height [expr {max(130.0, $column_height + 3.0)}]]
lassign [core_inside 0 $height] core_x core_y - core_top
set width [expr {($cell_area + $macro_area) / $utilization / ($core_top - $core_y) + 2 * $core_x}]
set macros_width [expr {$table_width + 4 * $state_width}]
set with_fingers [expr {$macros_width + 3 * $finger + 2 * $strap_pitch}]
set with_channels [expr {$macros_width + 2 * $channel + $finger + 2 * $strap_pitch}]
if {$with_fingers <= 1.1 * $width} {
  set gap $finger
  set width [expr {max($width, $with_fingers)}]
} else {
  set gap $channel
  set width [expr {max($width, $with_channels)}]
}
set width [snap_up $width 0.432]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [core_inside $width $height] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
set_layer_ranges
puts [format "outline: %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($width - 2 * $core_x) / ($core_top - $core_y)}]]

# West column: decay table, then the timestamp SRAMs, pins facing east. Macro corners on
# the 0.048 um grid put the SRAM pins on M4 tracks.
set column_y [snap_up $core_y 0.048]
place_macro -macro_name [$decay getName] -location [list $core_x $column_y] -orientation MY -exact
place_macro -macro_name [$ts_even getName] \
  -location [list $core_x [expr {$column_y + $decay_height + $stack_gap}]] -orientation MY -exact
place_macro -macro_name [$ts_odd getName] \
  -location [list $core_x [expr {$column_y + $decay_height + $stamp_height + 2 * $stack_gap}]] \
  -orientation MY -exact

# North row: two back-to-back pairs, pins facing the gaps, which open south onto the logic.
# The OFI pair faces the middle gap, so its even/odd read multiplexer sits between them.
# Macro edges on the grid of the M5 straps keep every strap wholly on or off a macro.
set north_y [snap_down [expr {$core_top - $state_height}] 0.048]
if {$gap == $finger} {
  set spread [expr {($width - $macros_width) / 3.0}]
  set west_pair [snap_up [expr {$core_x + $table_width + $spread}] $strap_pitch]
  set east_pair [snap_down [expr {$width - 2 * $state_width - $spread}] $strap_pitch]
} else {
  set west_pair [snap_up [expr {$core_x + $table_width + $gap}] $strap_pitch]
  set east_pair [snap_up [expr {$west_pair + 2 * $state_width + $gap}] $strap_pitch]
}
set gaps [list [expr {$west_pair - $core_x - $table_width}] \
  [expr {$east_pair - $west_pair - 2 * $state_width}] \
  [expr {$width - $east_pair - 2 * $state_width}]]
foreach size $gaps least [list $gap $gap $finger] {
  if {$size < $least} {
    error [format "gap of %.2f um in the north row, under %.1f" $size $least]
  }
}
foreach {inst orientation x} [list \
    $ema_even R0 $west_pair \
    $ofi_even MY [expr {$west_pair + $state_width}] \
    $ofi_odd R0 $east_pair \
    $ema_odd MY [expr {$east_pair + $state_width}]] {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $orientation \
    -exact
}
foreach inst [list $ofi_even $ofi_odd $ema_even $ema_odd $ts_even $ts_odd $decay] {
  $inst setPlacementStatus FIRM
}
puts [format "north row gaps: %.2f, %.2f and %.2f um" {*}$gaps]

# rows, 2 um keep-outs around the SRAMs, and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Inputs, clock, configuration and scan on the south edge beside the west column, ending
# 12 um short of the east corner, where the records of the west banks turn into the band;
# the record on the east edge.
set south [read_pin_order $::env(FLOW_DIR)/ofi_bank/pins_south.txt]
place_edge_pins $south south M5 [expr {$core_x + $table_width + 3}] [expr {$width - 12}]
set east [read_pin_order $::env(FLOW_DIR)/ofi_bank/pins_east.txt]
place_edge_pins $east east M4 [expr {$height - 2}] 2
check_pins_placed

scan_swap_flops

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
