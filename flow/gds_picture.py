# Picture of a GDS with every level of its hierarchy drawn, in the kit's layer colours
#
# Run as: klayout -zz -rd gds_file=GDS -rd layer_properties=LYP -rd image=PNG -r gds_picture.py

import sys

import pya

# Long side of the picture in pixels; the Makefile reduces it for the documents.
SIZE = 2400

# Signal metals M1 to M7 (GDS layers 19 to 70, datatype 0) are drawn. The M8 and M9 straps
# would cover the whole die, and the base layers only show at the scale of a cell.
# Each gets a colour of its own, so that the top's M7 stands out over the partitions.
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
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
if box.width() <= 0 or box.height() <= 0:
    print("gds_picture: %s draws nothing" % gds_file)
    sys.exit(1)
if box.width() >= box.height():
    width, height = SIZE, max(1, round(SIZE * box.height() / box.width()))
else:
    width, height = max(1, round(SIZE * box.width() / box.height())), SIZE
view.save_image(image, width, height)
print("gds_picture: %s, %d x %d pixels" % (image, width, height))
