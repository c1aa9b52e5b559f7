#!/usr/bin/env python3
"""Writes the sign-off configuration's supply sources for the engine: one point per power bump,
on the M9 strap of its rail under the bump, from the routed DEF's special nets."""

import argparse
import pathlib
import re
import sys

STRIPE = re.compile(r"\bM9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def m9_straps(path):
    """x of every vertical M9 strap of each supply net, in um."""
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    height = int(die.group(4)) / units
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        for match in STRIPE.finditer(line):
            x0, x1 = int(match.group(2)), int(match.group(4))
            if x0 == x1:
                straps.setdefault(net, set()).add(x0 / units)
    return {name: sorted(xs) for name, xs in straps.items()}, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of one rail, um")
    arguments = parser.parse_args()

    straps, height = m9_straps(arguments.def_file)
    if "VDD" not in straps or "VSS" not in straps:
        print("no M9 straps of VDD and VSS in the DEF", file=sys.stderr)
        return 1

    # VDD bumps on every other VDD strap, VSS bumps half a pitch across and up from them.
    half = arguments.pitch / 2
    for net, offset in (("VDD", 0), ("VSS", 1)):
        columns = [x for x in straps[net]]
        first = columns[0] if net == "VDD" else min(columns, key=lambda x: abs(x - (straps["VDD"][0] + half)))
        chosen = [x for x in columns if abs(((x - first) / arguments.pitch) - round((x - first) / arguments.pitch)) < 1e-6]
        rows = []
        y = half * (1 + offset)
        while y < height - 1.0:
            rows.append(y)
            y += arguments.pitch
        points = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for y in rows for x in chosen)
        print(f"sources.{net} = [{points}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
