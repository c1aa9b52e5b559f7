# Pictures of small windows of a GDS, every level of its hierarchy drawn in the kit's colours
#
# Run as: klayout -zz -rd gds_file=GDS -rd layer_properties=LYP -rd out_dir=DIR
#           -rd boxes="NAME,X0,Y0,X1,Y1;..." -r gds_zoom.py   (coordinates in um)

import pya

# the signal metals, as in gds_picture.py
COLOURS = {19: 0x808080, 20: 0x3060ff, 30: 0x20c040, 40: 0xff9020, 50: 0xff3030, 60: 0xe040e0,
           70: 0xffff40}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in COLOURS and node.source_datatype == 0
    if node.visible:
        node.fill_color = node.frame_color = COLOURS[node.source_layer]
    layers.next()

for window in boxes.split(";"):
    name, x0, y0, x1, y1 = window.split(",")
    view.zoom_box(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
    view.save_image("%s/%s.png" % (out_dir, name), 1000, 1000)
    print("gds_zoom: %s" % name)
