# Picture of a placed level, drawn by openroad from the DEF

source $::env(FLOW_DIR)/common/kit.tcl
read_kit_lefs
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and partitions with their names, without wires or straps. At 0.16 um a
# pixel or finer a standard cell is drawn; the widest picture is 2400 pixels.
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {int(min(2400.0, [$die dx] / $dbu / 0.16, 3000.0 * [$die dx] / [$die dy]))}]
  save_image -width $width $::env(IMAGE)
}

# The picture needs a drawing surface, which only the GUI's event loop gives.
gui::show draw_picture false
