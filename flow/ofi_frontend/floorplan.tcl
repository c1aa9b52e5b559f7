# Front-end floorplan: full engine height, lanes north to south on the west edge, events east

source $::env(FLOW_DIR)/ofi_frontend/setup.tcl
source $::env(FLOW_DIR)/common/macros.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl

# Outline. The height is the engine's, two banks and the band, so that the lanes meet the
# engine's west pins without a turn; the width gives the cells the target utilization.
set utilization 0.68
set engine_pins $::env(FLOW_DIR)/ofi_engine/pins_east.txt
set height [engine_height $::env(BANK_VIEWS)/ofi_bank.lef $engine_pins]
lassign [design_areas] cell_area -
lassign [core_inside 0 $height] core_x core_y - core_top
set width [snap_up [expr {$cell_area / $utilization / ($core_top - $core_y) + 2 * $core_x}] 0.432]

# The width stays within release 1.3's outline, which the engine's floorplan and the
# integrator hold. The divisor triple that the divider carries at 769 ps adds 3% of cell
# area, so the cells start near 70% instead.
set width [expr {min($width, 29.376)}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [core_inside $width $height] \
  -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
set_layer_ranges
puts [format "outline: %.3f x %.3f um, cells %.0f um2, utilization %.1f%%" $width $height \
  $cell_area [expr {100.0 * $cell_area / ($width - 2 * $core_x) / ($core_top - $core_y)}]]

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Lanes in the book builder's order down the west edge. The events, configuration, clock and
# scan leave the east edge beside the band, centred on it.
lassign [lef_size $::env(BANK_VIEWS)/ofi_bank.lef ofi_bank] - bank_height
set band_middle [expr {$bank_height + [band_height $engine_pins] / 2}]
set west [read_pin_order $::env(FLOW_DIR)/ofi_frontend/pins_west.txt]
place_edge_pins $west west M4 [expr {$height - 1}] 1
set east [read_pin_order $::env(FLOW_DIR)/ofi_frontend/pins_east.txt]
place_edge_pins $east east M4 [expr {$band_middle + 43}] [expr {$band_middle - 43}]
check_pins_placed

scan_swap_flops

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
