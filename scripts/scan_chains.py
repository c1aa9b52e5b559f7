#!/usr/bin/env python3
"""Scan chains traced through a netlist from scan_in over SI and QN, and the shift bench's glue."""

import argparse
import collections
import json
import pathlib
import sys

import verilog_netlist

SCAN_FLOP = "SDFH"
# spare cells for metal-only changes, which stay off the chains
SPARE = "spare_"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
CLOCK_GATES = ("ICG",)
HELD_HIGH = ("rst_n", "ring_rst_n")
SHIFT_CLOCKS = ("clk", "ring_clk")


class Level:
    """One module's connectivity: the loads of every net and the outputs of every instance."""

    def __init__(self, module, outputs, partitions):
        self.module = module
        self.partitions = partitions
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.clocks = {}
        for cell, name, pins in module.instances:
            if cell in partitions:
                cell_outputs = {port for port, (direction, _, _) in partitions[cell].module.ports.items()
                                if direction == "output"}
            elif cell in outputs:
                cell_outputs = outputs[cell]
            else:
                raise SystemExit(f"scan_chains: no model gives the pins of {cell} ({name})")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if pin in cell_outputs:
                        self.drivers[bit] = name
                    else:
                        self.loads[bit].append((name, pin, position))
        for left, right in module.assigns:
            self.loads[right].append((None, left, 0))
            self.drivers[left] = right
        self.input_bits = {bit for port, (direction, _, _) in module.ports.items() if direction == "input"
                           for bit in module.port_bits(port)}
        self.output_bits = {bit for port, (direction, _, _) in module.ports.items() if direction == "output"
                            for bit in module.port_bits(port)}

    def scan_flops(self):
        return [name for name, cell in self.cells.items()
                if cell.startswith(SCAN_FLOP) and not name.startswith(SPARE)]

    def spare_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith(SCAN_FLOP) and name.startswith(SPARE)]

    def clock_of(self, net):
        """Input port that reaches a clock net through buffers, inverters and clock gates."""
        path = []
        while net not in self.clocks:
            path.append(net)
            driver = self.drivers.get(net)
            if net in self.input_bits:
                self.clocks[net] = net
            elif driver is None or len(path) > 64:
                self.clocks[net] = None
            elif driver not in self.cells:
                net = driver
            elif self.cells[driver].startswith(BUFFERS + INVERTERS):
                net = self.pins[driver]["A"][0]
            elif self.cells[driver].startswith(CLOCK_GATES):
                net = self.pins[driver]["CLK"][0]
            else:
                self.clocks[net] = None
        for visited in path:
            self.clocks[visited] = self.clocks[net]
        return self.clocks[net]

    def follow(self, net, inverted):
        """Scan inputs and outputs that a net reaches through buffers, inverters and assignments."""
        found = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.output_bits and net.startswith("scan_out"):
                found.append(("port", net, None, inverted))
            for name, pin, position in self.loads.get(net, []):
                if name is None:
                    stack.append((pin, inverted))
                    continue
                cell = self.cells[name]
                if cell.startswith(SCAN_FLOP) and pin == "SI":
                    found.append(("flop", name, None, inverted))
                elif cell in self.partitions and pin == "scan_in":
                    bit = self.partitions[cell].module.port_bits("scan_in")[position]
                    found.append(("partition", name, bit, inverted))
                elif cell.startswith(BUFFERS + INVERTERS) and pin == "A":
                    stack.append((self.pins[name]["Y"][0], inverted != cell.startswith(INVERTERS)))
        return found


def chain_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def trace(level, longest):
    """Every chain of a level, in the order of its scan_in bits."""
    chains = []
    owner = {}
    for start in reversed(level.module.port_bits("scan_in")):
        index = chain_index(start)
        chain = {"index": index, "length": 0, "inverted": False, "end": None, "observe": None,
                 "observe_length": 0, "observe_inverted": False, "partitions": [], "flops": [], "errors": []}
        net = start
        inverted = False
        where = start
        clocks = set()
        while True:
            found = level.follow(net, inverted)
            if not found:
                chain["errors"].append(("open", f"ends at {where}, which drives no scan input or output"))
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                text = f"forks at {where} into {len(found)} scan inputs or outputs ({names})"
                chain["errors"].append(("fork", text))
                break
            kind, name, bit, inverted = found[0]
            if kind == "port":
                chain["end"] = name
                chain["observe"] = name
                chain["observe_length"] = chain["length"]
                chain["observe_inverted"] = inverted
                if name != f"scan_out[{index}]":
                    chain["errors"].append(("port", f"ends at {name}, not at scan_out[{index}]"))
                break
            if kind == "flop":
                if name in owner:
                    chain["errors"].append(("loop", f"reaches {name}, which is on chain {owner[name]}"))
                    break
                owner[name] = index
                clocks.add(level.clock_of(level.pins[name]["CLK"][0]))
                chain["flops"].append(name)
                chain["length"] += 1
                inverted = not inverted
                net = level.pins[name]["QN"][0]
                where = name
                continue

            # A partition's own chain, traced in its netlist, continues from its scan_out pin.
            partition = level.partitions[level.cells[name]]
            inner = partition.chains[chain_index(bit)]
            if inner["errors"]:
                text = f"runs into {name} chain {inner['index']}, which is broken"
                chain["errors"].append(("partition", text))
                break
            chain["length"] += inner["length"]
            inverted = inverted != inner["inverted"]
            clocks.update(level.clock_of(level.pins[name][clock][0]) if clock in level.pins[name] else None
                          for clock in inner["clocks"])
            chain["partitions"].append(f"{name}.{bit}")
            chain["flops"].append(f"{name}.{bit}")
            out_bits = partition.module.port_bits("scan_out")
            net = level.pins[name]["scan_out"][out_bits.index(inner["end"])]
            where = f"{name}.{inner['end']}"
            chain["observe"] = where
            chain["observe_length"] = chain["length"]
            chain["observe_inverted"] = inverted
        chain["inverted"] = inverted
        chain["clocks"] = sorted(str(clock) for clock in clocks)
        if len(clocks) > 1 or None in clocks:
            chain["errors"].append(("clock", f"is clocked by {' and '.join(chain['clocks'])}"))
        if chain["length"] > longest:
            chain["errors"].append(("long", f"has {chain['length']} flops, more than {longest}"))
        chains.append(chain)

    outside = [name for name in level.scan_flops() if name not in owner]
    return chains, outside


def load_level(netlist, top, outputs, partitions, longest):
    modules = verilog_netlist.read(netlist)
    if top not in modules:
        raise SystemExit(f"scan_chains: no module {top} in {netlist}")
    level = Level(modules[top], outputs, partitions)
    level.chains, level.outside = trace(level, longest)
    return level


def write_package(level, path):
    chains = sorted(level.chains, key=lambda chain: chain["index"])
    lengths = ", ".join(str(chain["observe_length"]) for chain in chains)
    inverted = ", ".join(str(int(chain["observe_inverted"])) for chain in chains)
    observed = ", ".join(str(int(chain["observe"] is not None)) for chain in chains)
    path.write_text(
        "`timescale 1ns/1ps\n"
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        f"  localparam bit OBSERVED [CHAINS] = '{{{observed}}};\n"
        "endpackage\n")


def write_wrapper(level, path):
    module = level.module
    width = len(module.port_bits("scan_in"))
    connections = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port in SHIFT_CLOCKS:
            value = "clk"
        elif port in ("scan_en", "test_mode", "scan_in"):
            value = port
        elif port == "scan_out":
            value = "port_scan_out"
        elif direction == "output":
            value = ""
        elif port in HELD_HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")

    lines = [
        "module scan_dut (",
        "  input logic clk,",
        "  input logic scan_en,",
        "  input logic test_mode,",
        f"  input logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        "",
        f"  wire [{width - 1}:0] port_scan_out;",
        "",
        f"  {module.name} u_level (",
        ",\n".join(connections),
        "  );",
        "",
    ]
    for chain in sorted(level.chains, key=lambda chain: chain["index"]):
        observe = chain["observe"]
        if observe is None:
            source = "1'bx"
        elif observe.startswith("scan_out"):
            source = "port_" + observe
        else:
            source = "u_level." + observe
        lines.append(f"  assign scan_out[{chain['index']}] = {source};")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def command_trace(args):
    outputs = {}
    for path in args.models:
        outputs.update(verilog_netlist.cell_outputs(path))

    partitions = {}
    for item in args.partition:
        name, netlist = item.split("=", 1)
        partitions[name] = load_level(netlist, name, outputs, {}, args.longest)
    level = load_level(args.netlist, args.top, outputs, partitions, args.longest)

    args.out.mkdir(parents=True, exist_ok=True)
    record = {"level": args.top, "netlist": str(args.netlist), "chains": level.chains,
              "outside": level.outside, "flops": len(level.scan_flops()), "spares": len(level.spare_flops()),
              "partitions": {name: {"netlist": partition.module.name,
                                    "errors": [f"chain {chain['index']} {text}" for chain in partition.chains
                                               for _, text in chain["errors"]]}
                             for name, partition in partitions.items()}}
    (args.out / "chains.json").write_text(json.dumps(record, indent=1) + "\n")
    write_package(level, args.out / "scan_chains_pkg.sv")
    write_wrapper(level, args.out / "scan_dut.sv")
    for chain in sorted(level.chains, key=lambda chain: chain["index"]):
        state = "; ".join(text for _, text in chain["errors"]) or "ok"
        print(f"chain {chain['index']}: {chain['length']} flops on {', '.join(chain['clocks']) or 'no clock'}, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, {state}")
    if level.outside:
        print(f"{len(level.outside)} scan flops on no chain, such as {level.outside[0]}")
    print(f"{len(level.spare_flops())} spare scan flops, on no chain")


FAULTS = {
    "open": "end open",
    "fork": "fork",
    "port": "end at another chain's scan_out",
    "loop": "reach a flop of another chain",
    "partition": "run into a broken partition chain",
    "long": "are longer than the limit",
    "clock": "mix clocks or have a flop with no clock port",
}


def ranges(numbers):
    """1, 2, 3, 5, 6 as '1 to 3, 5, 6'."""
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    words = []
    for first, last in spans:
        if last > first + 1:
            words.append(f"{first} to {last}")
        else:
            words += [str(number) for number in range(first, last + 1)]
    return ", ".join(words)


def command_summary(args):
    label = f"scan-shift {args.level}"
    try:
        record = json.loads(args.chains.read_text())
        log = args.log.read_text().splitlines()
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL, {error}")
        return 1
    label += f" ({pathlib.Path(record['netlist']).name})"

    results = {}
    unparsed = []
    for line in log:
        words = line.split()
        if not words or words[0] != "chain":
            continue
        try:
            if words[2:] == ["not", "observed"]:
                continue
            if len(words) == 9 and words[2] == "length":
                results[int(words[1].rstrip(":"))] = (int(words[4]), int(words[7]))
                continue
        except ValueError:
            pass
        unparsed.append(line.strip())

    problems = [f"unparsed line '{line}'" for line in unparsed]

    faults = collections.defaultdict(list)
    shifted = []
    passed = 0
    for chain in record["chains"]:
        index = chain["index"]
        for kind, text in chain["errors"]:
            faults[kind].append((index, text))
        if chain["observe"] is None:
            continue
        compared, mismatches = results.get(index, (0, 0))
        if compared == 0:
            problems.append(f"chain {index} was not compared")
        elif mismatches:
            problems.append(f"chain {index} has {mismatches} of {compared} bits wrong")
        elif chain["errors"]:
            shifted.append(index)
        else:
            passed += 1
    for kind, items in faults.items():
        index, text = items[0]
        if len(items) == 1:
            problems.append(f"chain {index} {text}")
        else:
            problems.append(f"chains {ranges(item[0] for item in items)} {FAULTS[kind]} (chain {index} {text})")
    if shifted:
        problems.append(f"chains {ranges(shifted)} shift correctly as far as they reach")
    if record["outside"]:
        problems.append(f"{len(record['outside'])} scan flops are on no chain, such as {record['outside'][0]}")

    # The simulator's own status counts only where no finding above explains it.
    if args.status == 124:
        problems.append("the simulator timed out")
    elif not problems and args.status != 0:
        problems.append(f"the simulator exited with status {args.status}")
    elif not problems and (not log or log[-1].strip() != "SCAN PASS"):
        problems.append("the simulation did not end with SCAN PASS")

    chains = record["chains"]
    lengths = [chain["length"] for chain in chains]
    figures = (f"{passed} of {len(chains)} chains shift through, {record['flops']} own scan flops, "
               f"{record.get('spares', 0)} spare flops off the chains, longest chain {max(lengths, default=0)}")
    if problems:
        shown = "; ".join(problems[:6]) + ("; ..." if len(problems) > 6 else "")
        print(f"{label}: FAIL, {figures}: {shown}")
        return 1
    print(f"{label}: PASS, {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace", help="trace the chains and write the bench's glue")
    trace_parser.add_argument("--netlist", required=True, type=pathlib.Path)
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST of a hard macro")
    trace_parser.add_argument("--models", action="append", default=[], help="cell or macro models, for pin directions")
    trace_parser.add_argument("--longest", type=int, default=1500)
    trace_parser.add_argument("--out", required=True, type=pathlib.Path)

    summary_parser = commands.add_parser("summary", help="one line from the trace and the simulation log")
    summary_parser.add_argument("--level", required=True)
    summary_parser.add_argument("--chains", required=True, type=pathlib.Path)
    summary_parser.add_argument("--log", required=True, type=pathlib.Path)
    summary_parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")

    args = parser.parse_args()
    if args.command == "trace":
        command_trace(args)
        return 0
    return command_summary(args)


if __name__ == "__main__":
    sys.exit(main())
