"""Reads the hand-off GDS of every level as an integrator would and holds it to the level's LEF abstract."""

import argparse
import re
import sys
import xml.etree.ElementTree

import klayout.db as db


def layer_map(technology):
    """Label layer (layer, datatype) of each routing layer, from the kit's technology file."""
    labels = {}
    for text in xml.etree.ElementTree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'(\w+)\.LABEL\s*:\s*(\d+)/(\d+)'", text.text or ""):
            labels[name] = (int(layer), int(datatype))
    return labels


def read_lef(path, macro):
    """Size, pin rectangles (layer, box in um) and obstructions of one macro of a LEF file."""
    words = open(path).read().replace(";", " ; ").split()
    start = words.index("MACRO")
    while words[start + 1] != macro:
        start = words.index("MACRO", start + 1)
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    blocked = False
    index = start + 2
    while not (words[index] == "END" and words[index + 1] == macro):
        word = words[index]
        if word == "SIZE" and pin is None:
            size = (float(words[index + 1]), float(words[index + 3]))
        elif word == "PIN":
            pin = words[index + 1]
            pins[pin] = []
            index += 1
        elif word == "END" and pin is not None and words[index + 1] == pin:
            pin = None
            index += 1
        elif word == "OBS":
            pin = None
            blocked = True
        elif word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT":
            box = db.DBox(*(float(words[index + k]) for k in range(1, 5)))
            if pin is not None:
                pins[pin].append((layer, box))
            elif blocked:
                obstructions.append(box)
        index += 1
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--level", nargs="+", required=True, help="NAME=GDS,LEF, the top last")
    parser.add_argument("--black-box", default="$^", help="cells that may stay empty (regular expression)")
    arguments = parser.parse_args()

    labels = layer_map(arguments.technology)
    black_box = re.compile(arguments.black_box)
    levels = [item.split("=", 1) for item in arguments.level]
    faults = []
    layouts = {}

    for name, files in levels:
        gds, lef = files.split(",")
        layout = db.Layout()
        layout.read(gds)
        layouts[name] = layout
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [name]:
            faults.append(f"{gds}: top cells {tops}, expected {name} alone")
            continue
        top = layout.cell(name)

        # empty cells are black boxes that the integrator fills
        empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
        for cell in empty:
            if not black_box.fullmatch(cell):
                faults.append(f"{gds}: cell {cell} has no layout")
        boxes = [cell for cell in empty if black_box.fullmatch(cell)]

        # outline against the abstract
        size, pins, obstructions = read_lef(lef, name)
        outline = db.DBox(0, 0, *size)
        drawn = top.dbbox()
        abstract = outline
        for box in obstructions + [box for shapes in pins.values() for _, box in shapes]:
            abstract = abstract + box
        if drawn != abstract:
            faults.append(f"{gds}: layout spans {drawn}, its abstract {abstract}")
        overhang = "" if outline.contains(drawn.p1) and outline.contains(drawn.p2) else \
            f", shapes reach {drawn} beyond the outline {outline}"

        # every pin of the abstract labelled inside one of its shapes, and no other label
        found = {}
        for layer_name, (number, datatype) in labels.items():
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    found.setdefault(shape.text_string, []).append((layer_name, shape.dtext.trans.disp))
        for pin, shapes in pins.items():
            spots = found.get(pin, [])
            if not any(layer == label_layer and box.contains(db.DPoint(point.x, point.y))
                       for layer, box in shapes for label_layer, point in spots):
                faults.append(f"{gds}: pin {pin} of the abstract has no label on its shapes")
        for label in sorted(set(found) - set(pins)):
            faults.append(f"{gds}: label {label} names no pin of the abstract")
        print(f"gds: {name} {drawn.width():.3f} x {drawn.height():.3f} um, {len(pins)} pins labelled, "
              f"black boxes {', '.join(boxes) or 'none'}{overhang}")

    # each partition inside the top as in its own GDS
    top_name = levels[-1][0]
    top_layout = layouts.get(top_name)
    for name, _ in levels[:-1]:
        if top_layout is None or name not in layouts:
            break
        inner = top_layout.cell(name)
        own = layouts[name].cell(name)
        if inner is None:
            faults.append(f"{top_name}: no cell {name}")
            continue
        places = sum(1 for inst in top_layout.cell(top_name).each_inst() if inst.cell_index == inner.cell_index())
        same = inner.dbbox() == own.dbbox() and inner.child_instances() == own.child_instances()
        for index in layouts[name].layer_indexes():
            info = layouts[name].get_info(index)
            other = top_layout.find_layer(info.layer, info.datatype)
            count = 0 if other is None else inner.shapes(other).size()
            same = same and count == own.shapes(index).size()
        if not same:
            faults.append(f"{top_name}: its cell {name} differs from {name}'s own GDS")
        print(f"gds: {top_name} holds {name} {places} times, {'the same as' if same else 'NOT the same as'} its own GDS")

    for fault in faults:
        print(f"gds: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
