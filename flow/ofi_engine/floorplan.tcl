# Engine floorplan: front end on the west, banks in two columns around the band, edge pins

source $::env(FLOW_DIR)/ofi_engine/setup.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# partitions
set frontend [find_macro u_frontend]
foreach bank {0 1 2 3} {
  set banks($bank) [find_macro u_bank$bank]
}
lassign [lef_size $bank_lef ofi_bank] bank_width bank_height
lassign [lef_size $frontend_lef ofi_frontend] frontend_width height
set band_height [band_height $::env(FLOW_DIR)/ofi_engine/pins_east.txt]
if {abs($height - (2 * $bank_height + $band_height)) > 0.001} {
  error "front end height $height is not two banks and the band"
}

# Outline. A column of rows on the west and east edges holds the top's buffers at the ports
# that meet partition pins there. Channels are 11.664 um, the largest multiple of 0.432 um
# (sites and M5 tracks) within the specification's 12 um.
set port_column 3.024
set channel 11.664
set west_column [expr {$port_column + $frontend_width + $channel}]
set east_column [expr {$west_column + $bank_width + $channel}]
set width [expr {$east_column + $bank_width + $port_column}]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > 1.25} {
  error [format "die of %.1f x %.1f um has an aspect of %.2f, over 1.25" $width $height $aspect]
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
set_layer_ranges
puts [format "outline: %.3f x %.3f um, aspect %.3f" $width $height $aspect]

# Front end over the full height. Banks 1 (north-west) and 0 (north-east) as drawn, banks
# 2 (south-west) and 3 (south-east) mirrored about X, so that every bank's input edge
# faces the band and its records leave on the east.
set band_bottom $bank_height
set band_top [expr {$bank_height + $band_height}]
foreach {inst x y orientation} [list \
    $frontend $port_column 0 R0 \
    $banks(1) $west_column $band_top R0 \
    $banks(0) $east_column $band_top R0 \
    $banks(2) $west_column 0 MX \
    $banks(3) $east_column 0 MX] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [list $frontend $banks(0) $banks(1) $banks(2) $banks(3)] {
  $inst setPlacementStatus FIRM
}

# Rows in the band only: the channels' rows are shorter than the 14 um that a tap needs,
# so they are dropped, and the channels carry wires alone.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

# Port columns. Their rows are shorter than the 14 um that tapcell keeps, so they are made
# here, wherever no row of the band already runs, each with a tap at the die edge. They end
# 1.08 um short of the partitions, the halo that the power grid keeps around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set column_sites [expr {round(($port_column - 1.08) * $dbu) / $site_width}]
set die_width [expr {round($width * $dbu)}]
set row_count [expr {round($height * $dbu) / $row_height}]
set taken(west) {}
set taken(east) {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $column_sites * $site_width} {
    lappend taken(west) [$box yMin]
  }
  if {[$box xMax] > $die_width - $column_sites * $site_width} {
    lappend taken(east) [$box yMin]
  }
}
set column_rows 0
for {set index 0} {$index < $row_count} {incr index} {
  set y [expr {$index * $row_height}]
  set orientation [expr {$index % 2 ? "MX" : "R0"}]
  foreach {side x tap_x tap_orientation} [list \
      west 0 0 $orientation \
      east [expr {$die_width - $column_sites * $site_width}] [expr {$die_width - [$tap_master getWidth]}] \
      [expr {$index % 2 ? "R180" : "MY"}]] {
    if {$y in $taken($side)} {
      continue
    }
    odb::dbRow_create $block PORT_ROW_${side}_$index $site $x $y $orientation HORIZONTAL \
      $column_sites $site_width
    set tap [odb::dbInst_create $block $tap_master PORT_TAP_${side}_$index]
    $tap setOrient $tap_orientation
    $tap setLocation $tap_x $y
    $tap setPlacementStatus LOCKED
    incr column_rows
  }
}
puts "port columns: $column_rows rows of [format %.3f $port_column] um"

# Ring entry: eight rows at the south end of the middle channel, between the banks' halos,
# each with a tap at its west end. The ring inputs whose pins fall in the channel get their
# first buffer here, a micron or two from the pin. Without it the ring's driver reached a
# buffer in the band over about 190 um of the channel's lower layers, which the records of
# banks 1 and 2 crowd, and the slew at that buffer reached 428 ps at SS against 320
# (signoff-11). The rows get rails and short M5 and M6 straps up to the channel's M7 pair
# (pdn.tcl); above them the channel carries wires alone.
set entry_rows 8
set entry_x0 [expr {round(($east_column - $channel + 1.08) * $dbu)}]
set entry_x1 [expr {round(($east_column - 1.08) * $dbu)}]
set entry_sites [expr {($entry_x1 - $entry_x0) / $site_width}]
if {$entry_x0 % $site_width} {
  error "ring entry rows start off the site grid at $entry_x0"
}
for {set index 0} {$index < $entry_rows} {incr index} {
  set y [expr {$index * $row_height}]
  set orientation [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block RING_ENTRY_ROW_$index $site $entry_x0 $y $orientation HORIZONTAL \
    $entry_sites $site_width
  set tap [odb::dbInst_create $block $tap_master RING_ENTRY_TAP_$index]
  $tap setOrient $orientation
  $tap setLocation $entry_x0 $y
  $tap setPlacementStatus LOCKED
}
puts [format "ring entry: %d rows of %.3f um at the south end of the middle channel" \
  $entry_rows [expr {$entry_sites * $site_width / double($dbu)}]]

# The records of banks 1 and 2 turn into the band at the ends of the channel between the
# bank columns. The band's rows within 18 um of each mouth hold no cells, so that the turn
# has the lower layers to itself and the records' repair buffers line the edge of the
# blockage instead of crowding the corner (at 12 um the buffers still crowded its west
# half). The blockages are hard, so the taps under them are removed; no cell there needs one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mouth 18
set mouth_x0 [expr {round(($east_column - $channel - $mouth) * $dbu)}]
set mouth_x1 [expr {round(($east_column + $mouth) * $dbu)}]
set removed_taps 0
foreach {y0 y1} [list $band_bottom [expr {$band_bottom + $mouth}] [expr {$band_top - $mouth}] $band_top] {
  set y0 [expr {round($y0 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box xMax] > $mouth_x0
        && [$box xMin] < $mouth_x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed_taps
    }
  }
  odb::dbBlockage_create $block $mouth_x0 $y0 $mouth_x1 $y1
}
puts "mouths: $removed_taps taps removed under the blockages"

# West: each lane pin level with its front-end pin.
place_pins_beside [read_pin_order $::env(FLOW_DIR)/ofi_engine/pins_west.txt] west $frontend {}

# East: lanes 0 and 3 level with the pins of banks 0 and 3, which drive them directly;
# lanes 1 and 2 leave the band's output stage beside the band, on M4 and M6 in turn.
set east [read_pin_order $::env(FLOW_DIR)/ofi_engine/pins_east.txt]
place_pins_beside [lsearch -all -inline -glob $east out0_*] east $banks(0) {out0_ out_}
place_pins_beside [lsearch -all -inline -glob $east out3_*] east $banks(3) {out3_ out_}
set middle [concat [lsearch -all -inline -glob $east out1_*] \
  [lsearch -all -inline -glob $east out2_*]]
place_edge_pins $middle east {M4 M6} [expr {$band_top - 4}] [expr {$band_bottom + 4}]

# South: on M7, which crosses the south banks, between the M7 supply straps; the core clock
# enters at the channel between the bank columns and rises in it to the band. A pin keeps
# 0.7 um, a global routing cell and more, clear of a strap pair, so that its cell keeps its
# M7 track; over a bank no other layer can take a jog.
# The band's own pairs stand over the banks' columns too, and a pin under one of them
# could only be reached by a jog over the bank, where no horizontal layer is free.
set band_pairs {}
for {set x $m7_strap_offset} {$x < $width} {set x [expr {$x + $m7_strap_pitch}]} {
  lappend band_pairs [list [expr {$x - $m7_strap_width / 2}] \
    [expr {$x + 1.5 * $m7_strap_width + $m7_strap_spacing}]]
}
set straps {}
foreach pair [concat [m7_strap_pairs] $band_pairs] {
  lassign $pair west east
  lappend straps [list [expr {$west - 0.7}] [expr {$east + 0.7}]]
}
# The global router's cells are 0.57 um wide from the die's origin. A pin within a
# track of a cell boundary was reached down the cell beside it, with a turn over the
# bank, where no horizontal layer is free, so pins keep off the boundaries too.
set gcell 0.57
for {set x 0} {$x < $width} {set x [expr {$x + $gcell}]} {
  lappend straps [list [expr {$x - 0.05}] [expr {$x + 0.05}]]
}
set clock_x [expr {$east_column - $channel / 2}]
place_edge_pins_free [read_pin_order $::env(FLOW_DIR)/ofi_engine/pins_south.txt] south M7 \
  [expr {$west_column + 2}] [expr {$width - $port_column - 2}] $straps [list clk $clock_x]
check_pins_placed

scan_swap_flops

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
