#!/usr/bin/env python3
"""Writes the figures of the floorplan note from the routed layouts, the boundary timing and the sign-off reports."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_collect import read_config  # noqa: E402
from handoff_pins import Layout  # noqa: E402

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            if match := re.match(r"MACRO\s+(\S+)\s*$", line):
                macro = match.group(1)
            elif macro and (match := re.match(r"\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)):
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
                macro = None
    return sizes


def table(headings, rows):
    """A reStructuredText simple table."""
    cells = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def boundary_clocks(path):
    clocks = {}
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "pin":
            row = dict(zip(header, fields))
            if row["pin"] == "clk":
                clocks[row["instance"]] = (row["master"], (float(row["late_rise"]) + float(row["early_rise"])) / 2)
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--provenance", type=pathlib.Path, required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF, the top last")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the partitions and SRAMs")
    parser.add_argument("--boundary", nargs="+", required=True, help="CORNER=FILE from flow/handoff/boundary.tcl")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    provenance = json.loads(arguments.provenance.read_text())
    runs = provenance["runs"]
    defs = dict(item.split("=", 1) for item in arguments.defs)
    levels = list(defs)
    top = levels[-1]
    partitions = levels[:-1]
    sizes = lef_sizes(arguments.lef)
    engine = Layout(defs[top], blocks=partitions)
    names = {level: pathlib.Path(run["folder"]).name for level, run in runs.items()}
    figures = {level: run["figures"] for level, run in runs.items()}

    out = [".. written by scripts/handoff_figures.py", ""]
    out.append(f"The figures below come from commit ``{provenance['commit'][:12]}`` "
               f"(tree {'clean' if provenance['clean'] else 'modified'}) and the sign-off runs " +
               ", ".join(f"``{names[level]}`` ({runs[level]['verdict']})" for level in levels) +
               ", whose folders and reports the manifest names.")
    out.append("")

    # outline and regions
    left, bottom, right, upper = (value / engine.units for value in engine.die)
    width = right - left
    height = upper - bottom
    out += ["Outline and regions", "~~~~~~~~~~~~~~~~~~~", ""]
    out.append(f"The die is {width:.3f} x {height:.3f} um ({width * height:,.0f} um\\ :sup:`2`), "
               f"an aspect ratio of {max(width, height) / min(width, height):.3f}. "
               "Coordinates are in um from its lower left corner.")
    out.append("")
    boxes = {}
    rows = []
    for instance, (master, x, y, orientation) in sorted(engine.blocks.items(), key=lambda item: item[0]):
        w, h = sizes[master]
        x /= engine.units
        y /= engine.units
        boxes[instance] = (x, y, x + w, y + h)
        rows.append([f"``{instance}``", master, f"({x:.3f}, {y:.3f})", f"({x + w:.3f}, {y + h:.3f})",
                     ORIENTATIONS.get(orientation, orientation)])
    out += table(["Instance", "Partition", "Lower left", "Upper right", "Orientation"], rows)

    # channels and band between the partitions
    frontend = next(box for instance, box in boxes.items() if engine.blocks[instance][0] != "ofi_bank")
    banks = {instance: box for instance, box in boxes.items() if engine.blocks[instance][0] == "ofi_bank"}
    west = min(box[0] for box in banks.values())
    west_column = [box for box in banks.values() if box[0] == west]
    east_column = [box for box in banks.values() if box[0] != west]
    middle = (max(box[2] for box in west_column), min(box[0] for box in east_column))
    south_row = [box for box in banks.values() if box[1] == min(b[1] for b in banks.values())]
    band = (max(box[3] for box in south_row), min(box[1] for box in banks.values() if box not in south_row))
    out.append(f"The west channel between the front end and the west banks is {west - frontend[2]:.3f} um wide, "
               f"the middle channel between the bank columns {middle[1] - middle[0]:.3f} um. "
               f"The band runs from y = {band[0]:.3f} to {band[1]:.3f} um ({band[1] - band[0]:.3f} um high).")
    out.append("")

    # pins per edge
    out += ["Pins per edge", "~~~~~~~~~~~~~", ""]
    rows = []
    for level, path in defs.items():
        layout = engine if level == top else Layout(path)
        edges = {}
        for name, pin in layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge = layout.edge(name)
            count, layers = edges.get(edge, (0, set()))
            edges[edge] = (count + 1, layers | {pin["shapes"][0][0]})
        for edge, (count, layers) in sorted(edges.items()):
            rows.append([level, edge, count, ", ".join(sorted(layers))])
    out += table(["Level", "Edge", "Pins", "Layers"], rows)

    # SRAMs of a bank
    bank = Layout(defs["ofi_bank"], blocks=[name for name in sizes if name.startswith("fakeram")])
    out += ["SRAMs of a bank", "~~~~~~~~~~~~~~~", ""]
    rows = []
    for instance, (master, x, y, orientation) in sorted(bank.blocks.items(), key=lambda item: (item[1][2], item[1][1])):
        w, h = sizes[master]
        rows.append([f"``{instance.removesuffix('.u_macro').removesuffix('.g_macro')}``", master,
                     f"({x / bank.units:.3f}, {y / bank.units:.3f})", f"{w:.2f} x {h:.2f}",
                     ORIENTATIONS.get(orientation, orientation)])
    out += table(["Instance", "Macro", "Lower left", "Size", "Orientation"], rows)

    # power grid and the bumps assumed for the drop
    out += ["Power", "~~~~~", ""]
    for rail in ("VDD", "VSS"):
        straps = sorted({(shape[1] + shape[3]) / 2 + engine.pins[rail]["place"][0]
                         for shape in engine.pins[rail]["shapes"] if shape[0] == "M9"})
        if len(straps) > 1:
            pitch = min(b - a for a, b in zip(straps, straps[1:])) / engine.units
            out.append(f"{rail} has {len(straps)} M9 straps at a pitch of {pitch:.2f} um.")
    config = read_config(runs[top]["config"])
    for rail, points in config.get("power", {}).get("sources", {}).items():
        xs = sorted({point[1] for point in points})
        out.append(f"The drop of the top is judged with {len(points)} {rail} bumps on a "
                   f"{min(b - a for a, b in zip(xs, xs[1:])):.1f} um grid.")
    out.append("")
    rows = [[level, f"{figures[level].get('ir_drop_pct', float('nan')):.2f}",
             f"{figures[level].get('ir_drop_mv', float('nan')):.1f}", f"``{names[level]}``"] for level in levels]
    out += table(["Level", "Static drop (%)", "Static drop (mV)", "Run"], rows)

    # clock insertion
    out += ["Clock insertion", "~~~~~~~~~~~~~~~", ""]
    corners = [item.split("=", 1) for item in arguments.boundary]
    clocks = {corner: boundary_clocks(path) for corner, path in corners}
    rows = []
    for instance in sorted(clocks[corners[0][0]]):
        master = clocks[corners[0][0]][instance][0]
        row = [f"``{instance}``"]
        for corner, _ in corners:
            pin = clocks[corner][instance][1]
            inside = figures[master][f"clock_arrival_clk_func_{corner}_ns"] * 1000
            row += [f"{pin:.1f}", f"{pin + inside:.1f}"]
        rows.append(row)
    for clock in ("clk", "ring_clk"):
        row = [f"{top} registers (``{clock}``)"]
        for corner, _ in corners:
            row += ["", f"{figures[top].get(f'clock_arrival_{clock}_func_{corner}_ns', float('nan')) * 1000:.1f}"]
        rows.append(row)
    headings = ["Sinks"]
    for corner, _ in corners:
        headings += [f"{corner} pin (ps)", f"{corner} registers (ps)"]
    out += table(headings, rows)

    # slack of each level
    out += ["Timing", "~~~~~~", ""]
    rows = []
    for level in levels:
        row = [level]
        for corner in ("SS", "TT", "FF"):
            setup = figures[level].get(f"setup_slack_func_{corner}_ns")
            hold = figures[level].get(f"hold_slack_func_{corner}_ns")
            row.append("-" if setup is None else f"{setup * 1000:.1f} / {hold * 1000:.1f}")
        row.append(f"``{names[level]}``")
        rows.append(row)
    out += table(["Level", "SS setup / hold (ps)", "TT", "FF", "Run"], rows)

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(out))
    print(f"figures: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
