#!/usr/bin/env python3
"""Holds the placed levels and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Targets of the specification and the floorplan, by level.
TARGETS = {
    "ofi_bank": {
        "utilization": 63.0,
        "macros": 7,
        "chains": 4,
        "clocks": {"clk"},
        "top_layer": "M6",
        "halo": 2.0,
        "edges": ["south", "east"],
    },
    "ofi_frontend": {
        "utilization": 68.0,
        "macros": 0,
        "chains": 12,
        "clocks": {"clk"},
        "top_layer": "M6",
        "edges": ["west", "east"],
    },
    "ofi_engine": {
        "macros": 5,
        "chains": 8,
        "clocks": {"clk", "ring_clk"},
        "top_layer": "M7",
        "halo": 1.0,
        "edges": ["west", "east", "south"],
        "orientations": {"u_frontend": "N", "u_bank0": "N", "u_bank1": "N", "u_bank2": "FS", "u_bank3": "FS"},
        "aspect": 1.25,
        "channel": 12.0,
    },
}
UTILIZATION_TOLERANCE = 5.0
# four sites at the sides and one row at the top and bottom
CORE_INSET = (0.216, 0.27)
CHAIN_LENGTH = 1500
PIN_GAP = 8.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Failure(Exception):
    pass


def read_lef(path, masters):
    """Adds each MACRO of a LEF file: size, class, and pin directions and layers."""
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            layers = set(re.findall(r"LAYER\s+(\w+)", pin.group(2)))
            pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", layers)
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "CORE",
            "pins": pins,
        }


class Def:
    """The parts of a placed DEF that the checks read."""

    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.path = path
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Failure(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

        self.components = {}
        section = self.section(text, "COMPONENTS")
        pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
                             r"(?: \( (-?\d+) (-?\d+) \) (\w+))?\s*;", re.M)
        for name, master, status, x, y, orient in pattern.findall(section):
            self.components[self.name(name)] = {
                "master": master,
                "status": status,
                "x": int(x) / self.dbu if x else None,
                "y": int(y) / self.dbu if y else None,
                "orient": orient,
            }
        declared = int(re.search(r"^COMPONENTS (\d+)", text, re.M).group(1))
        if declared != len(self.components):
            raise Failure(f"{path}: read {len(self.components)} of {declared} components")

        self.pins = {}
        section = self.section(text, "PINS")
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = self.name(block.split()[0])
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
            use = re.search(r"\+ USE (\w+)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "INOUT",
                "layer": layer.group(1) if layer else None,
                "layers": set(re.findall(r"\+ LAYER (\w+)", block)),
                "x": int(placed.group(1)) / self.dbu if placed else None,
                "y": int(placed.group(2)) / self.dbu if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        self.nets = {}
        section = self.section(text, "NETS")
        for block in re.split(r";\s*\n", section):
            head = re.match(r"\s*- (\S+)", block)
            if not head:
                continue
            members = [(self.name(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
            self.nets[self.name(head.group(1))] = members

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d) \d+ \+ SHAPE STRIPE",
                                             self.section(text, "SPECIALNETS", required=False)))

    @staticmethod
    def name(raw):
        return raw.replace("\\", "")

    @staticmethod
    def section(text, keyword, required=True):
        match = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}", text, re.S | re.M)
        if not match:
            if required:
                raise Failure(f"no {keyword} section")
            return ""
        return match.group(1)


def box(component, master):
    """Placed outline of a component: x0, y0, x1, y1 in um."""
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, level, name, ok, detail):
        status = "PASS" if ok else "FAIL"
        print(f"{status} {level} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, level, name, function, *args):
        try:
            ok, detail = function(*args)
        except Failure as error:
            ok, detail = False, str(error)
        self.report(level, name, ok, detail)


def core_box(die):
    """The core as the floorplans make it: the die less CORE_INSET, whatever rows it holds."""
    x0, y0, x1, y1 = die
    inset_x, inset_y = CORE_INSET
    return [x0 + inset_x, y0 + inset_y, x1 - inset_x, y1 - inset_y]


def utilization(level, layout, masters, target):
    used = 0.0
    for component in layout.components.values():
        master = masters[component["master"]]
        used += master["width"] * master["height"]
    x0, y0, x1, y1 = core_box(layout.die)
    figure = 100.0 * used / ((x1 - x0) * (y1 - y0))
    ok = abs(figure - target) <= UTILIZATION_TOLERANCE
    return ok, f"{figure:.1f}% of the core (cells, taps and macros), target {target:.0f}% +-{UTILIZATION_TOLERANCE:.0f}"


def utilization_setting(level, target):
    script = (ROOT / "flow" / level / "floorplan.tcl").read_text()
    match = re.search(r"^set utilization ([\d.]+)", script, re.M)
    if not match:
        raise Failure(f"flow/{level}/floorplan.tcl sets no utilization")
    value = 100.0 * float(match.group(1))
    return math.isclose(value, target), f"floorplan aims at {value:.0f}%"


def placed(layout, masters):
    unplaced = [name for name, component in layout.components.items() if component["x"] is None]
    return not unplaced, f"{len(layout.components)} components, {len(unplaced)} unplaced {unplaced[:3]}"


def macros(layout, masters, count):
    """There are COUNT macros and partitions, each fixed, inside the die and overlapping no other."""
    x_min, y_min, x_max, y_max = layout.die
    blocks = []
    problems = []
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        if component["x"] is None:
            problems.append(f"{name} unplaced")
            continue
        x0, y0, x1, y1 = box(component, master)
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} {component['status']}")
        if x0 < x_min - 1e-3 or y0 < y_min - 1e-3 or x1 > x_max + 1e-3 or y1 > y_max + 1e-3:
            problems.append(f"{name} outside the die")
        for other, ox0, oy0, ox1, oy1 in blocks:
            if x0 < ox1 - 1e-3 and x1 > ox0 + 1e-3 and y0 < oy1 - 1e-3 and y1 > oy0 + 1e-3:
                problems.append(f"{name} over {other}")
        blocks.append((name, x0, y0, x1, y1))
    if len(blocks) != count:
        problems.append(f"{len(blocks)} macros and partitions, not {count}")
    return not problems, f"{len(blocks)} fixed inside the die without overlaps; problems: {problems[:3]}"


def keep_outs(layout, masters, halo):
    blocks = []
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            x0, y0, x1, y1 = box(component, master)
            blocks.append((name, x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    if not blocks:
        raise Failure("no macros or partitions to keep out from")
    intruders = []
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        x0, y0, x1, y1 = box(component, master)
        for block, bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 - 1e-3 and x1 > bx0 + 1e-3 and y0 < by1 - 1e-3 and y1 > by0 + 1e-3:
                intruders.append(f"{name} at {block}")
    return not intruders, f"{len(blocks)} blocks with {halo} um keep-outs, {len(intruders)} cells inside {intruders[:3]}"


def sram_pins_face_logic(layout, masters):
    """Every SRAM's pin edge faces at least PIN_GAP um of free core, never the die edge."""
    x_min, _, x_max, _ = layout.die
    srams = {}
    for name, component in layout.components.items():
        if component["master"].startswith("fakeram"):
            srams[name] = box(component, masters[component["master"]]) + (component["orient"],)
    if len(srams) != 7:
        raise Failure(f"{len(srams)} SRAMs, expected 7")
    blocked = []
    for name, (x0, y0, x1, y1, orient) in srams.items():
        # The kit's SRAMs have every signal pin on the west edge of their R0 outline.
        if orient in ("N", "FS"):
            lo, hi = x0 - PIN_GAP, x0
        elif orient in ("FN", "S"):
            lo, hi = x1, x1 + PIN_GAP
        else:
            blocked.append(f"{name} turned {orient}")
            continue
        if lo < x_min - 1e-3 or hi > x_max + 1e-3:
            blocked.append(f"{name} faces the die edge")
        for other, (ox0, oy0, ox1, oy1, _) in srams.items():
            if other != name and ox0 < hi - 1e-3 and ox1 > lo + 1e-3 and oy0 < y1 and oy1 > y0:
                blocked.append(f"{name} faces {other}")
    return not blocked, f"{len(srams)} SRAMs, pins facing {PIN_GAP:.0f} um or more of core {blocked[:3]}"


def read_order(path):
    return [line.strip() for line in path.read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")]


def pin_order(level, layout, edge):
    path = ROOT / "flow" / level / f"pins_{edge}.txt"
    names = read_order(path)
    x0, y0, x1, y1 = layout.die
    wrong_edge = []
    positions = []
    for name in names:
        pin = layout.pins.get(name)
        if pin is None or pin["x"] is None:
            raise Failure(f"{path.name} lists {name}, which the layout does not place")
        distance = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}[edge]
        if distance > 0.5:
            wrong_edge.append(name)
        positions.append(pin["x"] if edge in ("south", "north") else -pin["y"])
    out_of_order = [names[index + 1] for index in range(len(names) - 1) if positions[index + 1] <= positions[index]]
    ok = not wrong_edge and not out_of_order
    return ok, (f"{len(names)} pins, {len(wrong_edge)} off the edge {wrong_edge[:3]}, "
                f"{len(out_of_order)} out of order {out_of_order[:3]}")


def pins_listed(level, layout, edges):
    listed = set()
    for edge in edges:
        names = read_order(ROOT / "flow" / level / f"pins_{edge}.txt")
        twice = listed.intersection(names)
        if twice:
            raise Failure(f"listed on two edges: {sorted(twice)[:3]}")
        listed.update(names)
    signals = {name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(signals - listed)
    extra = sorted(listed - signals)
    return not missing and not extra, f"{len(signals)} signal ports, {len(missing)} unlisted {missing[:3]}, {len(extra)} unknown {extra[:3]}"


def orientations(layout, expected):
    wrong = []
    for name, orient in expected.items():
        component = layout.components.get(name)
        if component is None:
            raise Failure(f"no instance {name}")
        if component["orient"] != orient:
            wrong.append(f"{name} {component['orient']}")
    shown = ", ".join(f"{name} {orient}" for name, orient in expected.items())
    return not wrong, f"{shown}; wrong: {wrong}"


def outline(layout, masters, target):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    blocks = []
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            blocks.append(box(component, master))
    gaps = []
    for bx0, by0, bx1, by1 in blocks:
        east = [ox0 - bx1 for ox0, oy0, ox1, oy1 in blocks if ox0 >= bx1 - 1e-3 and oy0 < by1 and oy1 > by0]
        if east:
            gaps.append(min(east))
    widest = max(gaps) if gaps else 0.0
    ok = aspect <= target["aspect"] and gaps and widest <= target["channel"] + 1e-3
    return ok, (f"die {width:.1f} x {height:.1f} um, aspect {aspect:.3f} (at most {target['aspect']}), "
                f"widest channel {widest:.3f} um (at most {target['channel']})")


def routing_layers(level, layout, top_layer):
    setup = (ROOT / "flow" / level / "setup.tcl").read_text()
    match = re.search(r"set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)", setup)
    if not match:
        raise Failure(f"flow/{level}/setup.tcl sets no signal and clock layers")
    highest = max(LAYERS.index(layer) for layer in (match.group(2), match.group(4)))
    problems = []
    if LAYERS[highest] != top_layer:
        problems.append(f"routes to {LAYERS[highest]}")
    limit = LAYERS.index(top_layer)
    high_pins = [name for name, pin in layout.pins.items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and LAYERS.index(pin["layer"]) > limit]
    if high_pins:
        problems.append(f"signal pins above {top_layer}: {high_pins[:3]}")
    supply = {layer for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    if level == "ofi_engine":
        if not {"M8", "M9"} <= layout.special_layers:
            problems.append(f"supply straps on {sorted(layout.special_layers)}, none on M8 and M9")
    elif supply != {"M6"}:
        problems.append(f"supply pins on {sorted(supply)}, not M6 straps")
    detail = f"signal {match.group(1)}-{match.group(2)}, clock {match.group(3)}-{match.group(4)}, supply pins on {sorted(supply)}"
    return not problems, detail + (f"; {problems}" if problems else "")


class Netlist:
    """Connectivity of the placed DEF, with buffers and inverters seen through."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, members in layout.nets.items():
            for member in members:
                self.net_of[member] = net

    def direction(self, inst, pin):
        master = self.masters[self.layout.components[inst]["master"]]
        if pin not in master["pins"]:
            raise Failure(f"{inst} ({self.layout.components[inst]['master']}) has no pin {pin}")
        return master["pins"][pin][0]

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                    return inst, pin
            elif self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def transparent(self, inst):
        master = self.layout.components[inst]["master"]
        return re.match(r"(BUF|INV|HB\d|CKINV)", master) is not None

    def sinks(self, net, depth=0):
        """Loads of a net, seen through buffers and inverters."""
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                found.append((inst, pin))
            elif self.direction(inst, pin) != "OUTPUT":
                if self.transparent(inst) and depth < 16:
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        found.extend(self.sinks(output, depth + 1))
                else:
                    found.append((inst, pin))
        return found

    def clock_of(self, flop):
        net = self.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                break
            driver = self.driver(net)
            if driver is None:
                break
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = self.masters[self.layout.components[inst]["master"]]
            source = "CLK" if "CLK" in master["pins"] else "A"
            net = self.net_of.get((inst, source))
        raise Failure(f"no clock port reaches {flop}")


def chains(layout, masters, count, clocks):
    netlist = Netlist(layout, masters)
    # spare flops for metal-only changes stay off the chains
    flops = {name for name, component in layout.components.items()
             if component["master"].startswith("SDFH") and not name.startswith("spare_")}
    plain = [name for name, component in layout.components.items() if component["master"].startswith("DFFHQN")]
    if plain:
        raise Failure(f"{len(plain)} flops were not swapped for scan flops {plain[:3]}")
    seen = set()
    lengths = []
    problems = []
    for chain in range(count):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if port_in not in layout.pins or port_out not in layout.pins:
            raise Failure(f"no {port_in} or {port_out}")
        net = netlist.net_of.get(("PIN", port_in))
        members = []
        chain_clocks = set()
        while True:
            nexts = [inst for inst, pin in netlist.sinks(net) if inst != "PIN" and pin == "SI"]
            if len(nexts) > 1:
                raise Failure(f"chain {chain} forks after {members[-1] if members else port_in}")
            if not nexts:
                break
            flop = nexts[0]
            if flop in seen:
                raise Failure(f"chain {chain} meets {flop} twice")
            seen.add(flop)
            members.append(flop)
            chain_clocks.add(netlist.clock_of(flop))
            net = netlist.net_of.get((flop, "QN"))
            if len(members) > len(flops):
                raise Failure(f"chain {chain} does not end")
        ends = [pin for inst, pin in netlist.sinks(net) if inst == "PIN"]
        if port_out not in ends:
            problems.append(f"chain {chain} does not reach {port_out}")
        if not members:
            problems.append(f"chain {chain} is empty")
        elif re.search(r"_sync\.meta", members[-1]):
            problems.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        if len(members) > CHAIN_LENGTH:
            problems.append(f"chain {chain} has {len(members)} flops")
        if len(chain_clocks) > 1:
            problems.append(f"chain {chain} mixes {sorted(chain_clocks)}")
        if chain_clocks - clocks:
            problems.append(f"chain {chain} on {sorted(chain_clocks)}")
        lengths.append(f"{len(members)}" + (f" {'/'.join(sorted(chain_clocks))}" if len(clocks) > 1 else ""))
    left = sorted(flops - seen)
    if left:
        problems.append(f"{len(left)} scan flops in no chain {left[:3]}")
    sync_in = [name for name in seen if re.search(r"reset_sync", name)]
    if sync_in:
        problems.append(f"reset synchronizer flops in chains {sync_in[:3]}")
    return not problems, f"{count} chains of {', '.join(lengths)} flops (at most {CHAIN_LENGTH}); {problems}"


def check_level(check, level, def_path, build):
    target = TARGETS[level]
    masters = {}
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    try:
        for lef in sorted(kit.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(kit.glob("fakeram*.lef")):
            read_lef(lef, masters)
        if level == "ofi_engine":
            for partition in ("ofi_bank", "ofi_frontend"):
                read_lef(build / partition / "views" / f"{partition}.lef", masters)
        if not masters:
            raise Failure(f"no LEF files in {kit}")
        layout = Def(def_path)
        unknown = sorted({component["master"] for component in layout.components.values()} - set(masters))
        if unknown:
            raise Failure(f"masters without a LEF: {unknown[:3]}")
    except (Failure, OSError) as error:
        check.report(level, "read", False, str(error))
        return

    check.run(level, "placed", placed, layout, masters)
    check.run(level, "macros", macros, layout, masters, target["macros"])
    if "utilization" in target:
        check.run(level, "utilization", utilization, level, layout, masters, target["utilization"])
        check.run(level, "utilization setting", utilization_setting, level, target["utilization"])
    if "halo" in target:
        check.run(level, "keep-outs", keep_outs, layout, masters, target["halo"])
    if level == "ofi_bank":
        check.run(level, "SRAM pins", sram_pins_face_logic, layout, masters)
    if "orientations" in target:
        check.run(level, "orientation", orientations, layout, target["orientations"])
    if "aspect" in target:
        check.run(level, "outline", outline, layout, masters, target)
    check.run(level, "pins listed", pins_listed, level, layout, target["edges"])
    for edge in target["edges"]:
        check.run(level, f"pins {edge}", pin_order, level, layout, edge)
    check.run(level, "routing layers", routing_layers, level, layout, target["top_layer"])
    check.run(level, "scan chains", chains, layout, masters, target["chains"], target["clocks"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder with <level>/3_place.def")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="check this DEF for a level instead of the placed one")
    parser.add_argument("levels", nargs="*", default=list(TARGETS), help="levels to check")
    arguments = parser.parse_args()

    build = pathlib.Path(arguments.build)
    overrides = dict(item.split("=", 1) for item in arguments.defs)
    check = Check()
    for level in arguments.levels:
        if level not in TARGETS:
            check.report(level, "read", False, "not a level of the engine")
            continue
        check_level(check, level, overrides.get(level, build / level / "3_place.def"), build)
    print(f"{check.passed} passed, {check.failed} failed")
    return 0 if check.failed == 0 and check.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
