# Picture of a routed partition, drawn by openroad from the DEF

source $::env(FLOW_DIR)/common/kit.tcl
read_kit_lefs
read_def $::env(DEF)

# Cells, macros and the signal wires; fill cells and supply straps would hide the rest.
proc draw_picture {} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -resolution 0.16 $::env(IMAGE)
}

# The picture needs a drawing surface, which only the GUI's event loop gives.
gui::show draw_picture false
