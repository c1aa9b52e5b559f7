#!/usr/bin/env python3
"""Holds a placed level to setup slack of zero or better, every supply pin on a net and no global-route overflow."""

import argparse
import pathlib
import re
import sys

SETUP = re.compile(r"^setup worst slack (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold worst slack (-?[\d.]+) ps$")
OVERFLOW = re.compile(r"^global route overflow (\d+) tracks on (\d+) edges$")
SUPPLY = re.compile(r"^supply pins on no net (\d+)\b")


def read_report(path):
    """Setup slack, TNS, hold slack, open supply pins and overflow of a placed timing report,
    each exactly once."""
    figures = {}
    for line in path.read_text().splitlines():
        for pattern, names in ((SETUP, ("setup", "tns", "hold")), (SUPPLY, ("supply",)),
                               (OVERFLOW, ("overflow", "edges"))):
            match = pattern.match(line.strip())
            if match:
                if names[0] in figures:
                    raise ValueError(f"{path}: two lines of {names[0]}")
                figures.update(zip(names, (float(value) for value in match.groups())))
    for name in ("setup", "supply", "overflow"):
        if name not in figures:
            raise ValueError(f"{path}: no line of {name}")
    return figures


def pending_keys(path):
    """Keys of the open-items list that have no colon: the project's own rows."""
    keys = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not line.startswith("#") and ":" not in fields[0]:
            keys[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, as in the keys place.LEVEL.setup and place.LEVEL.overflow")
    parser.add_argument("report", type=pathlib.Path, help="the flow's placed timing report")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"),
                        help="open-items list")
    arguments = parser.parse_args()

    try:
        figures = read_report(arguments.report)
        keys = pending_keys(arguments.pending) if arguments.pending.exists() else {}
    except (OSError, ValueError) as error:
        print(f"FAIL  {arguments.level}: {error}")
        return 1

    results = [
        ("setup", figures["setup"] >= 0.0,
         f"worst setup slack {figures['setup']:.1f} ps, TNS {figures['tns']:.1f} ps (hold {figures['hold']:.1f} ps)"),
        ("overflow", figures["overflow"] == 0,
         f"global route overflow {figures['overflow']:.0f} tracks on {figures['edges']:.0f} edges"),
    ]
    failed = 0
    if figures["supply"] > 0:
        print(f"FAIL  {arguments.level}: {figures['supply']:.0f} supply pins on no net")
        failed += 1
    for name, met, detail in results:
        key = f"place.{arguments.level}.{name}"
        if met and key in keys:
            # as in sign-off, a row under which nothing fails must go, or it hides the next miss
            print(f"FAIL  {key}: {detail}, yet {arguments.pending} still lists it")
            failed += 1
        elif met:
            print(f"pass  {key}: {detail}")
        elif key in keys:
            print(f"open  {key}: {detail}; listed: {keys[key]}")
        else:
            print(f"FAIL  {key}: {detail}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
