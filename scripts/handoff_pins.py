#!/usr/bin/env python3
"""Writes the pin order of every level from the pin files and holds it to the routed DEFs."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Direction along each edge in which the pin files list their ports.
ALONG = {"west": (1, -1), "east": (1, -1), "south": (0, 1), "north": (0, 1)}

# Top-level ports placed level with a partition pin: edge, instance, port prefix at the top and
# in the partition (flow/ofi_engine/floorplan.tcl).
BESIDE = [
    ("west", "u_frontend", "in", "in"),
    ("east", "u_bank0", "out0_", "out_"),
    ("east", "u_bank3", "out3_", "out_"),
]


def read_pin_files(folder, level):
    edges = {}
    for path in sorted((folder / level).glob("pins_*.txt")):
        edge = path.stem.removeprefix("pins_")
        edges[edge] = [line.strip() for line in path.read_text().splitlines()
                       if line.strip() and not line.startswith("#")]
    return edges


class Layout:
    """Outline, pins and placed blocks of a DEF."""

    def __init__(self, path, blocks=()):
        self.pins = {}
        self.blocks = {}
        section = None
        entry = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        x0, y0, x1, y1 = (float(words[i]) for i in (2, 3, 6, 7))
                        self.die = (x0, y0, x1, y1)
                    elif words[0] in ("PINS", "COMPONENTS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    if len(words) > 2 and words[2] in blocks:
                        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                        self.blocks[words[1]] = (words[2], float(match.group(1)), float(match.group(2)), match.group(3))
                    continue
                entry += words
                if entry[-1] == ";":
                    self.add_pin(entry)
                    entry = []

    def add_pin(self, words):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        place = None
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                layer = words[index + 1]
                x0, y0, x1, y1 = (float(words[index + k]) for k in (3, 4, 7, 8))
                shapes.append((layer, x0, y0, x1, y1))
                index += 9
                continue
            if words[index] in ("FIXED", "PLACED"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            index += 1
        self.pins[name] = {"use": use, "shapes": shapes, "place": place}

    def center(self, name):
        """Layer and centre in DEF units of a signal pin's one shape."""
        pin = self.pins[name]
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y, orientation = pin["place"]
        if orientation != "N":
            raise ValueError(f"pin {name} is placed {orientation}, which this script does not read")
        return layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2

    def edge(self, name):
        """The die edge that the pin's shape touches."""
        pin = self.pins[name]
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y, _ = pin["place"]
        left, bottom, right, top = self.die
        touching = []
        if x + x0 <= left:
            touching.append("west")
        if x + x1 >= right:
            touching.append("east")
        if y + y0 <= bottom:
            touching.append("south")
        if y + y1 >= top:
            touching.append("north")
        return touching[0] if len(touching) == 1 else "/".join(touching) or "inside"


def check_pin_files(generator, folder, levels):
    """Faults where the committed pin files differ from what their generator writes now."""
    faults = []
    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        for level in levels:
            (scratch / level).mkdir()
        subprocess.run([sys.executable, str(generator), "--out", str(scratch)], check=True, capture_output=True)
        for level in levels:
            for path in (scratch / level).glob("pins_*.txt"):
                committed = folder / level / path.name
                if not committed.is_file() or committed.read_text() != path.read_text():
                    faults.append(f"{committed} differs from what {generator.name} writes from the package sizes")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", type=pathlib.Path, default=ROOT / "flow", help="folder with a folder of pin files per level")
    parser.add_argument("--generator", type=pathlib.Path, default=ROOT / "flow" / "pin_order.py")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF, the top last")
    parser.add_argument("--provenance", type=pathlib.Path, help="provenance of the package, for the heading")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    defs = dict(item.split("=", 1) for item in arguments.defs)
    levels = list(defs)
    top = levels[-1]
    faults = check_pin_files(arguments.generator, arguments.pins, levels)
    layouts = {level: Layout(path, blocks=levels[:-1] if level == top else ()) for level, path in defs.items()}

    tables = {}
    for level in levels:
        layout = layouts[level]
        scale = layout.units
        edges = read_pin_files(arguments.pins, level)
        listed = [port for ports in edges.values() for port in ports]
        signals = {name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for port in sorted(set(listed) - signals):
            faults.append(f"{level}: {port} is in a pin file but not a pin of the routed layout")
        for port in sorted(signals - set(listed)):
            faults.append(f"{level}: {port} is a pin of the routed layout but in no pin file")
        for port in sorted({port for port in listed if listed.count(port) > 1}):
            faults.append(f"{level}: {port} stands in the pin files more than once")

        rows = []
        for edge, ports in edges.items():
            axis, sense = ALONG[edge]
            previous = None
            for index, port in enumerate(ports, 1):
                if port not in signals:
                    continue
                layer, x, y = layout.center(port)
                found = layout.edge(port)
                if found != edge:
                    faults.append(f"{level}: {port} is on the {found} edge, its pin file puts it on the {edge} edge")
                position = (x, y)[axis]
                if previous is not None and (position - previous[1]) * sense <= 0:
                    faults.append(f"{level}: {port} ({position / scale:.3f} um) is out of order after "
                                  f"{previous[0]} ({previous[1] / scale:.3f} um) on the {edge} edge")
                previous = (port, position)
                rows.append((edge, index, port, layer, x / scale, y / scale))
        power = []
        for name, pin in sorted(layout.pins.items()):
            if pin["use"] in ("POWER", "GROUND"):
                layers = sorted({shape[0] for shape in pin["shapes"]})
                power.append((name, pin["use"].lower(), layers, len(pin["shapes"])))
        tables[level] = (rows, power)

    # top-level ports level with the partition pins that they meet
    top_layout = layouts[top]
    for edge, instance, top_prefix, block_prefix in BESIDE:
        if instance not in top_layout.blocks:
            faults.append(f"{top}: no partition instance {instance}")
            continue
        master, origin_x, origin_y, orientation = top_layout.blocks[instance]
        block = layouts[master]
        height = block.die[3] - block.die[1]
        for port in read_pin_files(arguments.pins, top).get(edge, []):
            if not port.startswith(top_prefix) or port not in top_layout.pins:
                continue
            inner = block_prefix + port[len(top_prefix):]
            if inner not in block.pins:
                faults.append(f"{top}: {port} has no pin {inner} on {instance}")
                continue
            _, _, y = block.center(inner)
            if orientation == "FS":
                y = height - y
            elif orientation != "N":
                faults.append(f"{top}: {instance} is placed {orientation}, which this script does not read")
                break
            _, _, top_y = top_layout.center(port)
            if abs(origin_y + y - top_y) > 0.5:
                faults.append(f"{top}: {port} at y {top_y / top_layout.units:.3f} um is not level with "
                              f"{instance}/{inner} at {(origin_y + y) / top_layout.units:.3f} um")

    if faults:
        for fault in faults[:40]:
            print(f"pins: {fault}", file=sys.stderr)
        if len(faults) > 40:
            print(f"pins: and {len(faults) - 40} more", file=sys.stderr)
        return 1

    lines = ["Pin order", ""]
    if arguments.provenance:
        provenance = json.loads(arguments.provenance.read_text())
        runs = provenance["runs"]
        lines.append(f"Written by scripts/handoff_pins.py at commit {provenance['commit'][:12]} "
                     f"(tree {'clean' if provenance['clean'] else 'modified'}), from the pin files in flow/")
        lines.append("and the routed layouts of the runs " +
                     ", ".join(pathlib.Path(runs[level]["folder"]).name for level in levels) + ".")
    lines += [
        "Each level lists its ports edge by edge in the order of its pin files, north to south on the",
        "west and east edges and west to east on the south edge. Positions are the centres of the pin",
        "shapes in um from the lower left corner of the level's own outline. Every position was read",
        "from the routed layout and found on its edge, in this order.",
        "",
    ]
    for level in [top] + levels[:-1]:
        rows, power = tables[level]
        left, bottom, right, top_edge = (value / layouts[level].units for value in layouts[level].die)
        lines.append(f"{level} ({right - left:.3f} x {top_edge - bottom:.3f} um)")
        lines.append("")
        for name, use, layers, count in power:
            listed = layers[0] if len(layers) == 1 else f"{', '.join(layers[:-1])} and {layers[-1]}"
            lines.append(f"{name}: {use}, {count} shapes on {listed}")
        lines.append("")
        lines.append(f"{'edge':<7}{'index':>6}  {'port':<22}{'layer':<7}{'x':>10}{'y':>10}")
        for edge, index, port, layer, x, y in rows:
            lines.append(f"{edge:<7}{index:>6}  {port:<22}{layer:<7}{x:>10.3f}{y:>10.3f}")
        lines.append("")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))
    for level in levels:
        counts = {}
        for edge, *_ in tables[level][0]:
            counts[edge] = counts.get(edge, 0) + 1
        print(f"pins: {level} " + ", ".join(f"{count} on the {edge} edge" for edge, count in counts.items()) +
              ", in the order of the pin files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
