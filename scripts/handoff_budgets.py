#!/usr/bin/env python3
"""Writes the partition budgets: each port's budget, the top's windows at SS and FF, and the clock latency behind them."""

import argparse
import json
import math
import pathlib
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\](.*)\[get_ports\s+\{([^}]*)\}\]\s*$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+(\S+)\s*$")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


def read_sdc(path):
    """Port delays, clock periods and uncertainties of an SDC written by the timer, in ns."""
    delays = {}
    periods = {}
    uncertainty = {}
    for line in path.read_text().splitlines():
        if match := DELAY.match(line):
            kind, value, clock, flags, ports = match.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in flags.split()] or ["min", "max"]
            for port in ports.split():
                entry = delays.setdefault(port, {"kind": kind, "clock": clock})
                for side in sides:
                    entry[side] = float(value) if side not in entry else \
                        (max if side == "max" else min)(entry[side], float(value))
        elif match := CLOCK.match(line):
            periods[match.group(1)] = float(match.group(2))
        elif match := UNCERTAINTY.match(line):
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
    return delays, periods, uncertainty


def number(text):
    value = float(text)
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_boundary(path):
    pins = []
    periods = {}
    worst = None
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "pin":
            pins.append(dict(zip(header, fields)))
        elif fields[0] == "clock":
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "worst":
            worst = (float(fields[1]), float(fields[2]))
    return pins, periods, worst


def bus_of(port):
    match = BUS.match(port)
    return match.group(1) if match else port


def span(values, digits=1):
    low = min(values)
    high = max(values)
    return f"{low:.{digits}f}" if abs(high - low) < 0.05 else f"{low:.{digits}f}..{high:.{digits}f}"


def pair(first, second):
    return ", ".join("-" if math.isinf(value) else f"{value:.1f}" for value in (first, second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundary", nargs="+", required=True, help="CORNER=FILE from flow/handoff/boundary.tcl")
    parser.add_argument("--provenance", type=pathlib.Path, required=True)
    parser.add_argument("--package", type=pathlib.Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    provenance = json.loads(arguments.provenance.read_text())
    runs = provenance["runs"]
    top = arguments.top
    top_delays, top_periods, uncertainty = read_sdc(arguments.package / top / "sdc" / f"{top}_func_SS.sdc")
    corners = [item.split("=", 1)[0] for item in arguments.boundary]
    boundary = {corner: read_boundary(pathlib.Path(path))
                for corner, path in (item.split("=", 1) for item in arguments.boundary)}

    # The timing sessions work in the library's unit (ps for this kit); the SDCs in ns.
    scales = {corner: periods["clk"] / top_periods["clk"] for corner, (_, periods, _) in boundary.items()}
    scale = scales[corners[0]]
    if any(abs(value - scale) > 1e-6 for value in scales.values()):
        print("budgets: the timing sessions disagree on the time unit", file=sys.stderr)
        return 1
    period = top_periods["clk"] * scale
    setup_uncertainty = uncertainty[("clk", "setup")] * scale
    hold_uncertainty = uncertainty[("clk", "hold")] * scale

    partitions = sorted({row["master"] for _, (pins, _, _) in boundary.items() for row in pins})
    budgets = {}
    for partition in partitions:
        delays, _, _ = read_sdc(arguments.package / partition / "sdc" / f"{partition}_func_SS.sdc")
        budgets[partition] = {port: {side: value * scale for side, value in entry.items() if side in ("min", "max")}
                              for port, entry in delays.items()}

    # mean clock arrival at each partition's registers, and windows per port bit
    latency = {}
    windows = {}
    slacks = {}
    for corner, (pins, _, _) in boundary.items():
        for row in pins:
            if row["pin"] == "clk":
                late = number(row["late_rise"])
                early = number(row["early_rise"])
                inside = runs[row["master"]]["figures"][f"clock_arrival_clk_func_{corner}_ns"] * scale
                latency[(row["instance"], corner)] = ((late + early) / 2, inside)
        for row in pins:
            if row["pin"] == "clk":
                continue
            pin_latency, inside = latency[(row["instance"], corner)]
            reference = pin_latency + inside
            late = [number(row["late_rise"]), number(row["late_fall"])]
            early = [number(row["early_rise"]), number(row["early_fall"])]
            late = max((value for value in late if value is not None), default=None)
            early = min((value for value in early if value is not None), default=None)
            setup = number(row["setup_slack"])
            hold = number(row["hold_slack"])
            window = None
            if row["direction"] == "input" and late is not None and early is not None:
                window = (early - reference, late - reference)
            elif row["direction"] == "output" and None not in (late, early, setup, hold):
                # the top's requirement at the pin, stated as the output delays that give it
                window = (reference + hold_uncertainty - (early - hold),
                          period + reference - setup_uncertainty - (late + setup))
            windows[(row["instance"], row["master"], row["pin"], row["direction"], corner)] = window
            if window is not None:
                key = (row["instance"], bus_of(row["pin"]), corner)
                previous = slacks.get(key, (math.inf, math.inf))
                slacks[key] = (min(previous[0], setup if setup is not None else math.inf),
                               min(previous[1], hold if hold is not None else math.inf))

    # one line a bus of each instance
    groups = {}
    for (instance, master, pin, direction, corner), window in windows.items():
        key = (instance, master, bus_of(pin), direction)
        groups.setdefault(key, {}).setdefault(corner, []).append((pin, window))

    lines = []
    write = lines.append
    commit = provenance["commit"][:12]
    tree = "clean" if provenance["clean"] else "modified"
    run_names = {level: pathlib.Path(run["folder"]).name for level, run in runs.items()}
    write("Partition budgets")
    write("")
    write(f"Written by scripts/handoff_budgets.py at commit {commit} (tree {tree}). The budgets are those of the")
    write("functional-mode constraints that the partitions' sign-off runs read: " +
          ", ".join(f"{run_names[level]} ({runs[level]['verdict']})" for level in partitions) + ".")
    write(f"The windows come from the routed top of {run_names[top]} ({runs[top]['verdict']}), timed by")
    write("flow/handoff/boundary.tcl with the parasitics of that run and the partitions' views.")
    for corner in corners:
        setup, hold = boundary[corner][2]
        judged = [runs[top]["figures"].get(f"{kind}_slack_func_{corner}_ns") for kind in ("setup", "hold")]
        judged = "not judged" if None in judged else f"{judged[0] * scale:.1f} and {judged[1] * scale:.1f} ps"
        write(f"At {corner} the top's worst slack in that timing is {setup:.1f} ps for setup and {hold:.1f} ps"
              f" for hold ({judged} in sign-off).")
    write("Where a path ends at an output delay of the engine, this timing derates the clock arrival at the")
    write("delay's reference register against the data, for setup and for hold, and sign-off does not. Such")
    write("windows read about a tenth of the engine's clock latency worse here than in sign-off.")
    write("")
    write("Clock latency")
    write("")
    write(f"{'instance':<12}{'partition':<14}{'corner':<8}{'top to pin':>12}{'pin to registers':>18}{'registers':>11}")
    for (instance, corner), (pin_latency, inside) in sorted(latency.items(),
                                                             key=lambda item: (item[0][0], corners.index(item[0][1]))):
        master = next(key[1] for key in groups if key[0] == instance)
        write(f"{instance:<12}{master:<14}{corner:<8}{pin_latency:>12.1f}{inside:>18.1f}{pin_latency + inside:>11.1f}")
    write("")
    write("The pin-to-register latency is the mean register arrival of the partition's own sign-off run,")
    write("the top-to-pin latency the midpoint of the early and late clock arrival at the partition's")
    write("clock pin in the routed top.")
    write("")

    missing = []
    for instance in sorted({key[0] for key in groups}):
        master = next(key[1] for key in groups if key[0] == instance)
        write(f"{instance} ({master})")
        write("")
        write(f"{'':<35}{'budget':>14}{'':>8}{'window':>18}{'margin':>16}{'top slack':>16}")
        write(f"{'port':<16}{'dir':<5}{'bits':>5}{'untimed':>9}{'min, max':>14}{'corner':>8}"
              f"{'early, late':>18}{'setup, hold':>16}{'setup, hold':>16}")
        for key in sorted(k for k in groups if k[0] == instance):
            _, _, bus, direction = key
            per_corner = groups[key]
            bits = [pin for pin, _ in per_corner[corners[0]]]
            untimed = max(sum(1 for _, window in per_corner[corner] if window is None) for corner in corners)
            row = f"{bus:<16}{direction.replace('put', ''):<5}{len(bits):>5}{untimed:>9}"
            bit_budgets = [budgets[master].get(pin) for pin in bits]
            if any(budget is None or "min" not in budget or "max" not in budget for budget in bit_budgets):
                if untimed < len(bits):
                    missing.append(f"{instance}/{bus}")
                write(row + f"{'none':>14}")
                continue
            row += f"{span([b['min'] for b in bit_budgets], 0) + ', ' + span([b['max'] for b in bit_budgets], 0):>14}"
            for corner in corners:
                timed = [(pin, window) for pin, window in per_corner[corner] if window is not None]
                if not timed:
                    write(row + f"{corner:>8}{'-':>18}")
                    row = " " * len(row)
                    continue
                early = min(window[0] for _, window in timed)
                late = max(window[1] for _, window in timed)
                setup = min(budgets[master][pin]["max"] - window[1] for pin, window in timed)
                hold = min(window[0] - budgets[master][pin]["min"] for pin, window in timed)
                top_setup, top_hold = slacks[(instance, bus, corner)]
                write(row + f"{corner:>8}{f'{early:.1f}, {late:.1f}':>18}{f'{setup:.1f}, {hold:.1f}':>16}"
                      f"{pair(top_setup, top_hold):>16}")
                row = " " * len(row)
        write("")

    # the engine's own ports, whose budgets the specification sets
    write(f"{top} ports")
    write("")
    write("These budgets of the specification hold at the engine's pins and count from the mean clock")
    write("arrival at the engine's registers:")
    for clock in sorted({entry["clock"] for entry in top_delays.values()}):
        arrivals = ", ".join(f"{corner} {runs[top]['figures'][key] * scale:.1f} ps"
                             for corner in ("SS", "TT", "FF")
                             if (key := f"clock_arrival_{clock}_func_{corner}_ns") in runs[top]["figures"])
        write(f"  {clock}: {arrivals} ({run_names[top]}).")
    write("")
    write(f"{'port':<16}{'dir':<5}{'bits':>5}{'clock':>10}{'min':>8}{'max':>8}")
    ports = {}
    for port, entry in top_delays.items():
        ports.setdefault((bus_of(port), entry["kind"], entry["clock"]), []).append(entry)
    for (bus, kind, clock), entries in sorted(ports.items()):
        write(f"{bus:<16}{kind[:3]:<5}{len(entries):>5}{clock:>10}"
              f"{span([e['min'] * scale for e in entries], 0):>8}{span([e['max'] * scale for e in entries], 0):>8}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    if missing:
        print(f"budgets: no budget in the partition constraints for {', '.join(missing)}")
    print(f"budgets: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
