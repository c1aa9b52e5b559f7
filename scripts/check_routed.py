#!/usr/bin/env python3
"""Holds a routed level to setup and hold slack of zero or better at SS and FF in its final
timing, no router violation and no unrouted net, unless signoff/pending lists the miss."""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^final (SS|FF): setup (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold (-?[\d.]+) ps$")
UNROUTED = re.compile(r"^unrouted nets (\d+)$")
CORNERS = ("SS", "FF")


def read_slack(build):
    """Setup, TNS and hold of each corner, each from its own final timing report."""
    figures = {}
    for corner in CORNERS:
        path = build / f"final_timing_{corner}.rpt"
        found = [SLACK.match(line.strip()) for line in path.read_text().splitlines()]
        found = [match for match in found if match and match.group(1) == corner]
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} lines of figures for {corner}, not one")
        figures[corner] = tuple(float(value) for value in found[0].groups()[1:])
    return figures


def count_violations(path):
    """Entries of the router's violation report; an empty file means none."""
    text = path.read_text()
    entries = len(re.findall(r"^violation type:", text, re.MULTILINE))
    boxes = len(re.findall(r"^\s*bbox = ", text, re.MULTILINE))
    if entries != boxes:
        raise ValueError(f"{path}: {entries} violations but {boxes} boxes")
    return entries


def count_unrouted(path):
    lines = path.read_text().splitlines()
    match = UNROUTED.match(lines[0].strip()) if lines else None
    if not match:
        raise ValueError(f"{path}: no count of unrouted nets on its first line")
    return int(match.group(1))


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
    parser.add_argument("level", help="level name, as in the keys route.LEVEL.*")
    parser.add_argument("build", type=pathlib.Path, help="the level's build folder")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"),
                        help="open-items list")
    arguments = parser.parse_args()

    try:
        slack = read_slack(arguments.build)
        violations = count_violations(arguments.build / "final_drc.rpt")
        unrouted = count_unrouted(arguments.build / "final_unrouted.rpt")
        keys = pending_keys(arguments.pending) if arguments.pending.exists() else {}
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  {arguments.level}: {error}")
        return 1

    setup = min(slack[corner][0] for corner in CORNERS)
    hold = min(slack[corner][2] for corner in CORNERS)
    details = ", ".join(f"{corner} setup {slack[corner][0]:.1f} ps (TNS {slack[corner][1]:.1f}), "
                        f"hold {slack[corner][2]:.1f} ps" for corner in CORNERS)
    results = [
        ("setup", setup >= 0.0, details),
        ("hold", hold >= 0.0, details),
        ("drc", violations == 0, f"{violations} router violations"),
        ("unrouted", unrouted == 0, f"{unrouted} unrouted nets"),
    ]
    failed = 0
    for name, met, detail in results:
        key = f"route.{arguments.level}.{name}"
        if met and key in keys:
            # a row under which nothing fails must go, or it hides the next miss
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
