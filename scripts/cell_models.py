#!/usr/bin/env python3
"""Gate-level cell models for the simulator, written from the kit's RVT models."""

import argparse
import pathlib
import re
import sys

MODEL_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
THRESHOLDS = ["R", "L", "SL"]

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\(\s*(QN?)\s*,", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("--clock-to-q", type=float, default=0.01, help="flop output delay in ns")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    primitives = []
    cells = {}
    for group in MODEL_GROUPS:
        matches = sorted(args.kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(matches) != 1:
            sys.exit(f"cell_models: expected one {group} model file in {args.kit}, found {len(matches)}")
        text = matches[0].read_text()

        # The user-defined primitives stand in every file behind include guards.
        for block in re.findall(r"^`ifdef _udp_def_\w+.*?^`endif", text, re.S | re.M):
            name = re.search(r"primitive\s+(\w+)", block).group(1)
            if name not in (item[0] for item in primitives):
                primitives.append((name, block))

        for match in MODULE.finditer(text):
            cells.setdefault(match.group(1), match.group(0))

    # Tap, filler and decap cells have no function and no pins.
    empty = (args.kit / "empty.v").read_text()
    for name in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", empty, re.M):
        cells.setdefault(name, f"module {name}_ASAP7_75t_R;\nendmodule")

    # In a zero-delay run a flop clocked through more buffers or a clock gate than its neighbour
    # may see the neighbour's new value, depending on the simulator's event order. A small
    # clock-to-output delay makes every flop sample the old value.
    flops = 0
    lines = ["`timescale 1ns/1ps", ""]
    lines += [block for _, block in primitives]
    for name in sorted(cells):
        body = cells[name]
        if name.startswith(("DFF", "SDF")):
            body, count = FLOP_OUTPUT.subn(rf"\1buf #({args.clock_to_q}) (\2,", body)
            if count != 1:
                sys.exit(f"cell_models: no single output buffer in {name}")
            flops += 1
        for threshold in THRESHOLDS:
            renamed = body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{threshold}", 1)
            lines += ["`celldefine", renamed, "`endcelldefine", ""]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"cell_models: {len(cells)} cells at {len(THRESHOLDS)} thresholds, {flops} flops delayed by "
          f"{args.clock_to_q} ns, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
