#!/usr/bin/env python3
"""Copy a flat gate netlist from stdin to stdout with output ports turned into wires.

The equivalence reference has the scan outputs removed, so the netlist under
check must lose them too. Their drivers stay, read by nothing.
"""
import re
import sys


def main():
    ports = set(sys.argv[1:])
    if not ports:
        sys.exit("usage: remove_port.py PORT.. < netlist.v > copy.v")
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("remove_port.py: no module header found")
    names = [name.strip() for name in header.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    missing = ports - set(names)
    if missing:
        sys.exit("remove_port.py: no port " + ", ".join(sorted(missing)))
    text = text[:header.start(2)] + ", ".join(kept) + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit("remove_port.py: no output declaration of " + port)

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
