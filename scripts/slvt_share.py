#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level's netlist and of the whole engine."""

import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
# physical cells, which carry no logic: fill and decap (spacers), taps and end caps
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
# spare cells for metal-only changes: standard cells, counted among the cells and apart
SPARE = "spare_"


def fail(message):
    print(f"slvt-share: {message}", file=sys.stderr)
    sys.exit(1)


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
                macro = None
    if not classes:
        fail("the LEF files name no cell")
    return classes


def count(netlist, classes, partitions):
    cells = slvt = physical = macros = spares = 0
    instances = {}
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master in partitions:
            instances[master] = instances.get(master, 0) + 1
        elif master not in classes:
            fail(f"{netlist}: cell {master} is in no LEF")
        elif classes[master].startswith(PHYSICAL):
            physical += 1
        elif classes[master].startswith("BLOCK"):
            macros += 1
        else:
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
            if match.group(2).startswith(SPARE):
                spares += 1
    if cells == 0:
        fail(f"{netlist} holds no standard cell")
    return cells, slvt, physical, macros, instances, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST")
    parser.add_argument("--estimate", action="append", default=[], metavar="NAME",
                        help="a level whose netlist is not its final one")
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = lef_classes(args.lef)
    netlists = dict(spec.split("=", 1) for spec in args.level)
    if args.top not in netlists:
        fail(f"no netlist for the top {args.top}")
    for name, path in netlists.items():
        if not Path(path).is_file():
            fail(f"{path} is missing")
    partitions = set(netlists) - {args.top}
    figures = {name: count(path, classes, partitions) for name, path in netlists.items()}

    # each partition counts once for every instance of it at the top
    copies = figures[args.top][4]
    for name in partitions:
        if copies.get(name, 0) == 0:
            fail(f"the top's netlist has no instance of {name}")

    rows = []
    total_cells = total_slvt = total_spares = 0
    for name in [args.top] + sorted(partitions):
        cells, slvt, physical, macros, _, spares = figures[name]
        times = 1 if name == args.top else copies[name]
        total_cells += cells * times
        total_slvt += slvt * times
        total_spares += spares * times
        note = "estimate" if name in args.estimate else ""
        rows.append((name, times, cells, spares, slvt, 100.0 * slvt / cells, physical, macros, note))
    rows.append(("engine", 1, total_cells, total_spares, total_slvt, 100.0 * total_slvt / total_cells, "", "",
                 "estimate" if args.estimate else ""))

    lines = [f"{'level':14} {'copies':>6} {'cells':>8} {'spares':>7} {'slvt':>7} {'share':>7} {'physical':>9} "
             f"{'macros':>7}"]
    for name, times, cells, spares, slvt, share, physical, macros, note in rows:
        lines.append(f"{name:14} {times:>6} {cells:>8} {spares:>7} {slvt:>7} {share:>6.1f}% {physical!s:>9} "
                     f"{macros!s:>7} {note}".rstrip())
    lines.append(f"Physical cells (fill, decap, taps, end caps) and macros are left out. The spare cells are among "
                 f"the cells; limit {args.limit:g}%.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    over = [f"{row[0]} {row[5]:.1f}%" for row in rows if row[5] > args.limit]
    if over:
        fail(f"SLVT share above {args.limit:g}%: {', '.join(over)}")


if __name__ == "__main__":
    main()
