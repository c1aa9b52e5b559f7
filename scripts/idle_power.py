#!/usr/bin/env python3
"""Idle against full-load power of the standard cells, per level and for the engine."""

import argparse
import sys
import tomllib
from pathlib import Path

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def fail(message):
    print(f"idle-power: {message}", file=sys.stderr)
    sys.exit(1)


def merge(base, more):
    merged = dict(base)
    for key, value in more.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        elif isinstance(value, list) and isinstance(merged.get(key), list):
            merged[key] = merged[key] + value
        else:
            merged[key] = value
    return merged


def read_config(path, seen=()):
    """The configuration with its included files, which add up."""
    if path in seen:
        fail(f"{path} includes itself")
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    merged = {}
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merged = merge(merged, read_config(name, seen + (path,)))
    return merge(merged, config)


def corner(args):
    config = read_config(args.config)
    power = config.get("power", {})
    modes = [mode["name"] for mode in config.get("mode", [])]
    if not modes:
        fail(f"{args.config} names no mode")
    mode = power.get("mode", modes[0])
    if mode not in modes:
        fail(f"{args.config}: [power] names mode {mode}, which is not among {', '.join(modes)}")
    # sign-off takes the typical corner where [power] names none
    name = power.get("corner", "tt")
    kit_corner = CORNERS.get(name[:2].lower())
    if kit_corner is None:
        fail(f"{args.config}: corner {name} is none of the kit's SS, TT and FF")
    print(kit_corner, mode)


def table(args):
    runs = {}
    for path in args.result:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        lines = Path(path).read_text().splitlines()
        if not lines:
            fail(f"{path} is empty")
        for line in lines:
            words = line.split()

            def after(name, count=1):
                start = words.index(name) + 1
                return words[start:start + count]

            try:
                run, level, instance = words[0:3]
                standard = float(after("standard_mw")[0])
                sram = float(after("sram_mw")[0])
                registers, register_total = map(int, after("registers", 2))
                inputs, input_total = map(int, after("inputs", 2))
            except ValueError:
                fail(f"{path}: unreadable line: {line}")
            for what, done, total in (("registers", registers, register_total), ("inputs", inputs, input_total)):
                if total and 100.0 * done / total < args.min_coverage:
                    fail(f"{run} run, {instance}: activity for only {done} of {total} {what}")
            runs.setdefault(run, {})[(level, instance)] = (standard, sram)

    for run in (args.idle, args.full):
        if run not in runs:
            fail(f"no result of the {run} run")
    instances = set(runs[args.idle]) | set(runs[args.full])
    for key in instances:
        for run in (args.idle, args.full):
            if key not in runs[run]:
                fail(f"no result of {key[1]} in the {run} run")

    levels = sorted({level for level, _ in instances}, key=lambda name: (name != args.top, name))
    rows = []
    for level in levels + ["engine"]:
        keys = [key for key in instances if level in ("engine", key[0])]
        idle = sum(runs[args.idle][key][0] for key in keys)
        full = sum(runs[args.full][key][0] for key in keys)
        idle_sram = sum(runs[args.idle][key][1] for key in keys)
        full_sram = sum(runs[args.full][key][1] for key in keys)
        if full <= 0:
            fail(f"{level}: no power in the {args.full} run")
        estimate = any(key[0] in args.estimate for key in keys)
        rows.append((level, len(keys), idle, full, 100.0 * idle / full, idle_sram, full_sram,
                     "estimate" if estimate else ""))

    lines = [f"{'level':14} {'instances':>9} {'idle mW':>9} {'full mW':>9} {'share':>7} "
             f"{'SRAM idle':>10} {'SRAM full':>10}"]
    for level, count, idle, full, share, idle_sram, full_sram, note in rows:
        lines.append(f"{level:14} {count:>9} {idle:>9.2f} {full:>9.2f} {share:>6.1f}% "
                     f"{idle_sram:>10.2f} {full_sram:>10.2f} {note}".rstrip())
    lines.append(f"Standard cells only, SRAMs apart; {args.idle} against {args.full} run; limit {args.limit:g}%.")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    over = [f"{row[0]} {row[4]:.1f}%" for row in rows if row[4] > args.limit]
    if over:
        fail(f"idle power above {args.limit:g}% of full load: {', '.join(over)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    corner_parser = commands.add_parser("corner", help="the corner and mode of a configuration's [power] section")
    corner_parser.add_argument("config")
    corner_parser.set_defaults(action=corner)

    table_parser = commands.add_parser("table", help="judge the results of the power sessions")
    table_parser.add_argument("--result", action="append", required=True)
    table_parser.add_argument("--idle", default="idle")
    table_parser.add_argument("--full", default="workload")
    table_parser.add_argument("--top", required=True)
    table_parser.add_argument("--estimate", action="append", default=[], metavar="LEVEL")
    table_parser.add_argument("--limit", type=float, required=True, help="largest idle share in percent")
    table_parser.add_argument("--min-coverage", type=float, default=95.0,
                              help="least share of registers and inputs with simulated activity")
    table_parser.add_argument("--out", required=True)
    table_parser.set_defaults(action=table)

    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
