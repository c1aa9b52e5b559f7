# Picture of a window of a GDS with the cells that an ECO added drawn over it
#
# Run as: klayout -zz -rd gds_file=GDS -rd layer_properties=LYP -rd cells=FILE -rd prefix=NAME
#           -rd margin=UM -rd image=PNG -r eco_zoom.py
# FILE holds a line "name x0 y0 x1 y1" (um) for each new cell; the window is the box around
# the cells whose name starts with NAME, with MARGIN around it.

import pya

# the lower signal metals, dimmed, and the new cells in white
COLOURS = {20: 0x203880, 30: 0x186030, 40: 0x804818}
MARK = (255, 0)

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
mark = layout.layer(*MARK)
boxes = []
for line in open(cells):
    name, *corners = line.split()
    box = pya.DBox(*[float(value) for value in corners])
    top.shapes(mark).insert(box)
    if name.startswith(prefix):
        boxes.append(box)
if not boxes:
    raise SystemExit("eco_zoom: no cell starts with %s" % prefix)

window = boxes[0]
for box in boxes[1:]:
    window += box
window = window.enlarged(float(margin), float(margin))

view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layer_properties)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in COLOURS and node.source_datatype == 0
    if node.visible:
        node.fill_color = node.frame_color = COLOURS[node.source_layer]
    layers.next()
marker = pya.LayerPropertiesNode()
marker.source = "%d/%d" % MARK
marker.fill_color = marker.frame_color = 0xffffff
marker.dither_pattern = 0
view.insert_layer(view.end_layers(), marker)

view.zoom_box(window)
view.save_image(image, 1000, 1000)
print("eco_zoom: %d cells in %.1f x %.1f um" % (len(boxes), window.width(), window.height()))
