#!/usr/bin/env python3
"""Writes the pin order files of every level from the sizes in rtl/ofi_pkg.sv."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def package_sizes(path):
    """Integer localparams of the package, with SystemVerilog's ?: turned into Python."""
    sizes = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(path.read_text()):
        expression = re.sub(r"\(([^()]*)\)\s*\?\s*(\w+)\s*:\s*(\w+)", r"(\2 if \1 else \3)", expression)
        expression = expression.replace("'h", "0x")
        sizes[name] = eval(expression, {}, dict(sizes))
    return sizes


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def bank_pins(sizes):
    south = ["# decay table access", "dcy_req", "dcy_write"]
    south += bus("dcy_index", sizes["INDEX_W"]) + bus("dcy_wdata", sizes["DECAY_W"])
    south += ["dcy_ack"] + bus("dcy_rdata", sizes["DECAY_W"])
    south += ["# clock, resets and test", "clk", "rst", "cfg_rst", "test_mode", "scan_en"]
    south += bus("scan_in", sizes["BANK_CHAINS"]) + bus("scan_out", sizes["BANK_CHAINS"])
    south += ["sweep_done", "# event", "in_valid"] + bus("in_data", sizes["EV_W"])
    # The valid bit ends the record at the band's end of the edge, beside the top's records
    # counter, in both orientations of the bank.
    east = ["# record"] + list(reversed(bus("out_data", sizes["REC_W"]))) + ["out_valid"]
    return {"south": south, "east": east}


def ingress_lanes(sizes):
    pins = []
    for lane in range(sizes["LANES"]):
        pins += [f"# lane {lane}", f"in{lane}_valid", f"in{lane}_ready"]
        pins += bus(f"in{lane}_data", sizes["IN_W"])
    return pins


def frontend_pins(sizes):
    east = []
    for lane in range(sizes["LANES"]):
        if lane == sizes["LANES"] // 2:
            east += ["# clock, resets and test", "clk", "rst", "cfg_rst", "test_mode", "scan_en"]
            east += bus("scan_in", sizes["FRONTEND_CHAINS"]) + bus("scan_out", sizes["FRONTEND_CHAINS"])
            east += ["# weight configuration", "cfg_req", "cfg_write"] + bus("cfg_addr", 5)
            east += bus("cfg_wdata", sizes["WEIGHT_W"]) + ["cfg_ack"] + bus("cfg_rdata", sizes["WEIGHT_W"])
        east += [f"# event lane {lane}", f"ev{lane}_valid", f"ev{lane}_advance", f"ev{lane}_level_error"]
        east += bus(f"ev{lane}_data", sizes["EV_W"])
    return {"west": ingress_lanes(sizes), "east": east}


def engine_pins(sizes):
    # Each lane has its valid bit at the end nearest the band: lanes in the north half run
    # from data[REC_W-1] south to valid, lanes in the south half are their mirror image, as
    # the banks below the band are.
    east = []
    for lane in range(sizes["LANES"]):
        pins = list(reversed(bus(f"out{lane}_data", sizes["REC_W"]))) + [f"out{lane}_valid"]
        if lane >= sizes["LANES"] // 2:
            pins.reverse()
        east += [f"# output lane {lane}"] + pins
    # The scan outputs of the top's and the front end's chains lie at the west end with the
    # inputs, near the front end's scan pins. At the east end they were 600 um of wire from
    # those pins, which setup in the functional mode could not afford.
    chains = sizes["SCAN_CHAINS"]
    west_chains = sizes["TOP_CHAINS"] + sizes["FRONTEND_CHAINS"]
    scan_out = bus("scan_out", chains)
    south = ["# scan inputs"] + bus("scan_in", chains)
    south += ["# scan outputs of the top and the front end"] + scan_out[:west_chains]
    south += ["# test, resets and ring clock", "scan_en", "test_mode", "rst_n", "ring_rst_n", "ring_clk"]
    south += ["# ring input", "ring_in_valid"] + bus("ring_in_data", sizes["RING_W"])
    south += ["# core clock", "clk"]
    south += ["# ring output", "ring_out_valid"] + bus("ring_out_data", sizes["RING_W"])
    south += ["# scan outputs of the banks"] + scan_out[west_chains:]
    return {"west": ingress_lanes(sizes), "east": east, "south": south}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=ROOT / "rtl" / "ofi_pkg.sv", type=pathlib.Path)
    parser.add_argument("--out", default=ROOT / "flow", type=pathlib.Path, help="folder with a folder per level")
    arguments = parser.parse_args()
    sizes = package_sizes(arguments.package)
    levels = {
        "ofi_bank": bank_pins(sizes),
        "ofi_frontend": frontend_pins(sizes),
        "ofi_engine": engine_pins(sizes),
    }
    for level, edges in levels.items():
        for edge, pins in edges.items():
            path = arguments.out / level / f"pins_{edge}.txt"
            header = [
                f"# {level} {edge} edge, written by flow/pin_order.py from rtl/ofi_pkg.sv",
                "# one port bit a line, west to east on a south or north edge, north to south on an east or west edge",
            ]
            path.write_text("\n".join(header + pins) + "\n")
            print(f"{path}: {sum(1 for pin in pins if not pin.startswith('#'))} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
