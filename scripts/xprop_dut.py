#!/usr/bin/env python3
"""Glue of the four-state reset bench around one level's netlist, and the line that sums it up."""

import argparse
import json
import pathlib
import sys

import verilog_netlist


def sv_strings(names):
    return ", ".join(f'"{name}"' for name in names)


def command_wrapper(args):
    modules = verilog_netlist.read(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"xprop_dut: no module {args.top} in {args.netlist}")
    module = modules[args.top]

    resets = {}
    for item in args.core_reset + args.ring_reset:
        port, _, active = item.partition(":")
        resets[port] = ("core_reset" if item in args.core_reset else "ring_reset", active or "high")
    pairs = [item.split("=", 1) for item in args.qualified]
    named = (args.control + args.ring_control + args.strobe + args.ready + args.record + args.high
             + [port for pair in pairs for port in pair]
             + list(resets) + [args.clock] + ([args.ring_clock] if args.ring_clock else []))
    missing = [port for port in named if port not in module.ports]
    if missing:
        raise SystemExit(f"xprop_dut: {args.top} has no port {', '.join(missing)}")

    controls = args.control + args.ring_control
    if not controls or not pairs:
        raise SystemExit("xprop_dut: no control output or no valid and data pair to watch")
    connections = []
    for port in module.port_order:
        direction, _, _ = module.ports[port]
        if port == args.clock:
            value = "clk"
        elif port == args.ring_clock:
            value = "ring_clk"
        elif port in resets:
            signal, active = resets[port]
            value = signal if active == "high" else f"!{signal}"
        elif port in args.strobe:
            value = "send"
        elif port in args.high:
            value = "'1"
        elif direction == "output":
            value = f"port_{port}"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")

    lines = [
        "module xprop_dut (",
        "  input logic clk,",
        "  input logic ring_clk,",
        "  input logic core_reset,",
        "  input logic ring_reset,",
        "  input logic send,",
        "  output logic accept,",
        f"  output logic [{len(controls) - 1}:0] unknown,",
        f"  output logic [{len(pairs) - 1}:0] data_valid,",
        f"  output logic [{len(pairs) - 1}:0] data_unknown,",
        f"  output logic [{max(len(args.record), 1) - 1}:0] record",
        ");",
        "",
    ]
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        if direction == "output":
            width = "" if msb is None else f" [{msb}:{lsb}]"
            lines.append(f"  wire{width} port_{port};")
    lines += ["", f"  {module.name} u_level (", ",\n".join(connections), "  );", ""]
    for index, port in enumerate(controls):
        lines.append(f"  assign unknown[{index}] = $isunknown(port_{port});")
    for index, (valid, data) in enumerate(pairs):
        lines.append(f"  assign data_valid[{index}] = port_{valid} === 1'b1;")
        lines.append(f"  assign data_unknown[{index}] = port_{valid} === 1'b1 && $isunknown(port_{data});")
    readies = " & ".join(f"port_{port}" for port in args.ready) or "1'b1"
    lines.append(f"  assign accept = {readies};")
    records = ", ".join(f"port_{port}" for port in args.record) or "1'b0"
    lines += [f"  assign record = {{{records}}};", "", "endmodule", ""]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "xprop_dut.sv").write_text("\n".join(lines))
    ring = ", ".join("1" if port in args.ring_control else "0" for port in controls)
    (args.out / "xprop_ports_pkg.sv").write_text(
        "`timescale 1ns/1ps\n"
        "package xprop_ports_pkg;\n"
        f"  localparam int CONTROLS = {len(controls)};\n"
        f"  localparam int RECORDS = {max(len(args.record), 1)};\n"
        f"  localparam int PAIRS = {len(pairs)};\n"
        f"  localparam string DATA_NAME [PAIRS] = '{{{sv_strings(data for _, data in pairs)}}};\n"
        f"  localparam string CONTROL_NAME [CONTROLS] = '{{{sv_strings(controls)}}};\n"
        f"  localparam bit CONTROL_RING [CONTROLS] = '{{{ring}}};\n"
        "endpackage\n")
    (args.out / "ports.json").write_text(json.dumps({"level": args.top, "netlist": str(args.netlist), "controls": controls,
                                                 "data": [data for _, data in pairs]}) + "\n")
    return 0


def command_summary(args):
    label = f"xprop-netlist {args.level}"
    try:
        ports = json.loads(args.ports.read_text())
        controls = ports["controls"]
        log = args.log.read_text().splitlines()
    except (OSError, ValueError) as error:
        print(f"{label}: FAIL, {error}")
        return 1
    label += f" ({pathlib.Path(ports['netlist']).name})"

    checked = {}
    data = {}
    unknown = []
    records = None
    accepted = False
    released = []
    period = None
    unparsed = []
    for line in log:
        words = line.split()
        if words[:3] == ["core", "clock", "period"] and len(words) == 5:
            period = float(words[3])
        elif words and words[0] == "control":
            if len(words) != 11 or words[3:5] != ["cycles", "checked,"]:
                unparsed.append(line.strip())
                continue
            name = words[1].rstrip(":")
            checked[name] = int(words[2])
            if int(words[5]) > 0:
                unknown.append(f"{name} unknown in {words[5]} cycles from {words[9]} ns")
        elif words and words[0] == "data":
            if len(words) != 7 or words[3:5] != ["valid", "cycles,"]:
                unparsed.append(line.strip())
                continue
            name = words[1].rstrip(":")
            data[name] = int(words[2])
            if int(words[5]) > 0:
                unknown.append(f"{name} unknown in {words[5]} of {words[2]} valid cycles")
        elif words[:1] == ["transfer"]:
            accepted = words[1:] == ["accepted"]
        elif len(words) == 2 and words[0] == "records":
            records = int(words[1])
        elif len(words) == 6 and words[1:4] == ["reset", "released", "at"]:
            released.append(f"{words[0]} at {words[4]} ns")

    problems = [f"unparsed line '{line}'" for line in unparsed] + unknown
    if period is None or abs(period - args.period_ns) > 0.0005:
        problems.append(f"the core clock ran at {period} ns, not the constraints' {args.period_ns} ns")
    for name in controls:
        if checked.get(name, 0) == 0:
            problems.append(f"{name} was not checked")
    for name in ports["data"]:
        if name not in data:
            problems.append(f"{name} was not checked")
    if not accepted:
        problems.append("the level never accepted the transfer")
    if not records:
        problems.append("no record or event left the level, so the run checked no traffic")

    # The simulator's own status counts only where no finding above explains it.
    if args.status == 124:
        problems.append("the simulator timed out")
    elif not problems and args.status != 0:
        problems.append(f"the simulator exited with status {args.status}")
    elif not problems and (not log or log[-1].strip() != "XPROP PASS"):
        problems.append("the simulation did not end with XPROP PASS")

    cycles = min(checked.values(), default=0)
    figures = (f"{len(controls)} control outputs watched for at least {cycles} cycles of {period} ns after the resets "
               f"(released: {', '.join(released) or 'never'}), {records or 0} records or events out")
    if problems:
        shown = "; ".join(problems[:6]) + ("; ..." if len(problems) > 6 else "")
        print(f"{label}: FAIL, {figures}: {shown}")
        return 1
    print(f"{label}: PASS, {figures}, no control output unknown and no data unknown while valid")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write the level's wrapper and port package")
    wrapper.add_argument("--netlist", required=True, type=pathlib.Path)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--clock", default="clk")
    wrapper.add_argument("--ring-clock")
    wrapper.add_argument("--core-reset", action="append", default=[], help="PORT or PORT:low")
    wrapper.add_argument("--ring-reset", action="append", default=[], help="PORT or PORT:low")
    wrapper.add_argument("--control", action="append", default=[], help="control output on the core clock")
    wrapper.add_argument("--ring-control", action="append", default=[], help="control output on the ring clock")
    wrapper.add_argument("--strobe", action="append", default=[], help="valid input that the bench pulses")
    wrapper.add_argument("--ready", action="append", default=[], help="ready output that the pulse waits for")
    wrapper.add_argument("--record", action="append", default=[], help="valid output that the bench counts")
    wrapper.add_argument("--high", action="append", default=[], help="input held at 1")
    wrapper.add_argument("--qualified", action="append", default=[],
                         help="VALID=DATA: data output that must be known while its valid is 1")
    wrapper.add_argument("--out", required=True, type=pathlib.Path)

    summary = commands.add_parser("summary", help="one line from the simulation log")
    summary.add_argument("--level", required=True)
    summary.add_argument("--ports", required=True, type=pathlib.Path)
    summary.add_argument("--log", required=True, type=pathlib.Path)
    summary.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    summary.add_argument("--period-ns", type=float, required=True, help="core clock period that the run must use")

    args = parser.parse_args()
    if args.command == "wrapper":
        return command_wrapper(args)
    return command_summary(args)


if __name__ == "__main__":
    sys.exit(main())
