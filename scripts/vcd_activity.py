#!/usr/bin/env python3
"""Switching activity of each level's registers, instantiated cells and ports, from an RTL dump."""

import argparse
import functools
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
BIT_SUFFIX = re.compile(r"^(.*?)\[(\d+)\]$")


def fail(message):
    print(f"activity: {message}", file=sys.stderr)
    sys.exit(1)


def split_path(name):
    """Splits a dotted name at the dots that stand outside brackets."""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


def read_window(log, window):
    figures = {}
    for line in Path(log).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = fields[2]
    try:
        start = int(figures[f"{window}_start_ns"])
        end = int(figures[f"{window}_end_ns"])
    except (KeyError, ValueError):
        fail(f"{log} gives no FIGURE {window}_start_ns and {window}_end_ns")
    if end <= start:
        fail(f"{log}: the {window} window is empty")
    return start, end


def read_header(stream):
    """Variables of the dump as {(scope, name): (code, width, left, right)}, and the time unit in ps."""
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    tokens = []
    for line in stream:
        words = line.decode().split()
        tokens.extend(words)
        if "$enddefinitions" in words:
            break
    else:
        fail("the dump ends inside its header")

    variables = {}
    scope = []
    timescale_ps = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "$scope":
            scope.append(tokens[index + 2])
            index += 4
        elif token == "$upscope":
            scope.pop()
            index += 2
        elif token == "$var":
            end = tokens.index("$end", index)
            _, width, code, name = tokens[index + 1:index + 5]
            left = right = 0
            if end - index > 5:
                match = re.match(r"\[(\d+)(?::(\d+))?\]", tokens[index + 5])
                if match:
                    left = int(match.group(1))
                    right = int(match.group(2) or left)
            variables[(tuple(scope), name)] = (code.encode(), int(width), left, right)
            index = end + 1
        elif token == "$timescale":
            end = tokens.index("$end", index)
            text = "".join(tokens[index + 1:end])
            match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"unreadable timescale {text}")
            timescale_ps = int(match.group(1)) * units[match.group(2)]
            index = end + 1
        else:
            index += 1
    if timescale_ps is None:
        fail("the dump has no timescale")
    return variables, timescale_ps


@functools.lru_cache(maxsize=None)
def netlist_instances(path):
    """(master, instance name) of every instance of a netlist."""
    names = []
    for line in Path(path).read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in KEYWORDS:
            names.append((match.group(1), match.group(2).lstrip("\\")))
    if not names:
        fail(f"{path} holds no instances")
    return names


class Level:
    """One instance of a level in the dump and the netlist signals that it feeds."""

    def __init__(self, name, label, scope, registers, netlist, variables):
        self.name = name
        self.label = label
        self.scope = tuple(scope)
        self.targets = []
        self.unmapped = 0
        by_scope = {}
        for (var_scope, var_name), entry in variables.items():
            by_scope.setdefault(var_scope, []).append((var_name, entry))

        # The dump holds RTL names, which the netlist's gates and nets do not keep. Each
        # register is found through the synthesis register map (RTL bit, netlist instance,
        # output pin, polarity), and an inverted output takes the complement's duty.
        for line in Path(registers).read_text().splitlines():
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) < 5 or fields[1] != "kept":
                continue
            source, _, instance, pin, polarity = fields[:5]
            found = self.lookup(source, variables)
            if found is None:
                self.unmapped += 1
                continue
            code, width, left, bit = found
            self.targets.append(("register", f"{instance}/{pin}", code, width, left, bit,
                                 polarity == "inverted"))

        # cells that the RTL instantiates keep their instance names
        for _, instance in netlist_instances(netlist):
            inner = self.scope + tuple(split_path(instance))
            for var_name, entry in by_scope.get(inner, []):
                self.add_bits("pin", f"{instance}/{var_name}", *entry)

        for var_name, entry in by_scope.get(self.scope, []):
            self.add_bits("port", var_name, *entry)

    def add_bits(self, kind, name, code, width, left, right):
        if width == 1:
            self.targets.append((kind, name, code, width, left, None, False))
            return
        step = -1 if left >= right else 1
        for bit in range(left, right + step, step):
            base, _, pin = name.rpartition("/")
            full = f"{base}/{pin}[{bit}]" if base else f"{pin}[{bit}]"
            self.targets.append((kind, full, code, width, left, bit, False))

    def lookup(self, source, variables):
        parts = split_path(source)
        scope = self.scope + tuple(parts[:-1])
        last = parts[-1]
        if (scope, last) in variables:
            code, width, left, _ = variables[(scope, last)]
            if width == 1:
                return code, width, left, None
        match = BIT_SUFFIX.match(last)
        if match and (scope, match.group(1)) in variables:
            code, width, left, right = variables[(scope, match.group(1))]
            bit = int(match.group(2))
            if min(left, right) <= bit <= max(left, right):
                return code, width, left, bit
        return None


def position(width, left, bit):
    """Place of an RTL bit in the integer that the dump's value string gives."""
    if bit is None:
        return 0
    return width - 1 - abs(bit - left)


UNKNOWN_AS_ZERO = bytes.maketrans(b"xzXZ", b"0000")


def count(stream, codes, start_ps, end_ps, timescale_ps):
    """Toggles and time at 1 of every bit of the given codes inside the window. Unknown
    and floating bits count as 0."""
    start = start_ps / timescale_ps
    end = end_ps / timescale_ps
    value = {code: 0 for code in codes}
    toggles = {code: {} for code in codes}
    high = {code: {} for code in codes}
    now = 0
    inside = False

    for line in stream:
        head = line[0]
        if head == 35:
            now = int(line[1:])
            if not inside and now > start:
                inside = True
                for code in codes:
                    bits = value[code]
                    while bits:
                        low = bits & -bits
                        high[code][low.bit_length() - 1] = -start
                        bits ^= low
            if now >= end:
                break
            continue
        if head == 98 or head == 66:
            text, code = line[1:].split()
        elif head in b"01xzXZ":
            code = line[1:].rstrip()
            text = line[0:1]
        else:
            continue
        if code not in value:
            continue
        new = int(text.translate(UNKNOWN_AS_ZERO), 2)
        old = value[code]
        value[code] = new
        if not inside:
            continue
        changed = old ^ new
        counts = toggles[code]
        times = high[code]
        while changed:
            low = changed & -changed
            place = low.bit_length() - 1
            counts[place] = counts.get(place, 0) + 1
            if new & low:
                times[place] = times.get(place, 0) - now
            else:
                times[place] = times.get(place, 0) + now
            changed ^= low
    if not inside or now < end:
        fail("the dump ends before the window does")

    for code in codes:
        bits = value[code]
        while bits:
            low = bits & -bits
            place = low.bit_length() - 1
            high[code][place] = high[code].get(place, 0) + end
            bits ^= low
    return toggles, high, end - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the window's FIGURE lines")
    parser.add_argument("--window", required=True,
                        help="the window between the log's FIGURE NAME_start_ns and NAME_end_ns")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period of the simulation")
    parser.add_argument("--top", required=True, metavar="NAME=SCOPE,REGISTERS,NETLIST",
                        help="the top level: its dump scope (dotted), register map and netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=REGISTERS,NETLIST",
                        help="a partition, taken at each of its instances in the top's netlist")
    parser.add_argument("--out", required=True, help="folder for one INSTANCE.tsv each and index.tsv")
    args = parser.parse_args()

    for path in (args.vcd, args.log):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    start_ns, end_ns = read_window(args.log, args.window)
    top, _, rest = args.top.partition("=")
    fields = rest.split(",")
    if len(fields) != 3:
        fail(f"unreadable top {args.top}")
    top_scope, top_registers, top_netlist = fields
    top_scope = tuple(split_path(top_scope))
    instances = [(top, top, top_scope, top_registers, top_netlist)]
    for spec in args.partition:
        name, _, rest = spec.partition("=")
        fields = rest.split(",")
        if len(fields) != 2:
            fail(f"unreadable partition {spec}")
        copies = [instance for master, instance in netlist_instances(top_netlist) if master == name]
        if not copies:
            fail(f"the top's netlist has no instance of {name}")
        for instance in copies:
            instances.append((name, instance, top_scope + tuple(split_path(instance)), *fields))

    with open(args.vcd, "rb") as stream:
        variables, timescale_ps = read_header(stream)
        levels = []
        for name, label, scope, registers, netlist in instances:
            if not any(var_scope[:len(scope)] == scope for var_scope, _ in variables):
                fail(f"the dump has no scope {'.'.join(scope)}")
            levels.append(Level(name, label, scope, registers, netlist, variables))
        codes = {target[2] for level in levels for target in level.targets}
        toggles, high, length = count(stream, codes, start_ns * 1000.0, end_ns * 1000.0, timescale_ps)

    cycles = (end_ns - start_ns) / args.period_ns
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    index = []
    for level in levels:
        registers = sum(1 for target in level.targets if target[0] == "register")
        if registers == 0:
            fail(f"{level.label}: no register of the map is in the dump")
        with open(out / f"{level.label}.tsv", "w") as tsv:
            tsv.write(f"# window {args.window} {start_ns} to {end_ns} ns, period {args.period_ns} ns\n")
            tsv.write(f"# registers {registers} mapped, {level.unmapped} not in the dump\n")
            for kind, name, code, width, left, bit, inverted in level.targets:
                place = position(width, left, bit)
                activity = toggles[code].get(place, 0) / cycles
                duty = high[code].get(place, 0) / length
                if inverted:
                    duty = 1.0 - duty
                tsv.write(f"{kind}\t{name}\t{activity:.6g}\t{duty:.4f}\n")
        index.append(f"{level.name}\t{level.label}\t{(out / f'{level.label}.tsv').resolve()}\n")
        print(f"activity {level.label}: {registers} registers mapped, {level.unmapped} not in the dump, "
              f"window {start_ns} to {end_ns} ns")
    (out / "index.tsv").write_text("".join(index))


if __name__ == "__main__":
    main()
