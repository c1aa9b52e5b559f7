#!/usr/bin/env python3
"""Writes the manifest of the hand-off package: its origin, and every file with its size and SHA-256."""

import argparse
import hashlib
import json
import pathlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--provenance", type=pathlib.Path, required=True)
    parser.add_argument("--package", type=pathlib.Path, required=True)
    parser.add_argument("--written", nargs="*", default=[], help="PATH=SOURCE of files that the hand-off wrote")
    arguments = parser.parse_args()

    provenance = json.loads(arguments.provenance.read_text())
    written = dict(item.split("=", 1) for item in arguments.written)
    manifest = arguments.package / "manifest.txt"

    lines = ["Hand-off manifest", ""]
    lines.append(f"commit  {provenance['commit']}")
    lines.append(f"tree    {'clean' if provenance['clean'] else 'modified'}")
    for path in provenance["changed"]:
        lines.append(f"        modified {path}")
    for level, run in provenance["runs"].items():
        lines.append(f"run     {level}: {pathlib.Path(run['folder']).name} ({run['folder']}, {run['config']}), "
                     f"{run['verdict']}, report.json {run['report_sha256']}")
    lines += [
        "",
        "Every file of the package follows, with its size in bytes and its SHA-256, and where it came from:",
        "a file of the build that sign-off judged ('same' when its sum equals the one in that run's",
        "report), an output of the sign-off run itself, or a file that the hand-off wrote.",
        "",
    ]

    missing = []
    count = 0
    for path in sorted(p for p in arguments.package.rglob("*") if p.is_file() and p != manifest):
        name = str(path.relative_to(arguments.package))
        entry = provenance["files"].get(name)
        if entry:
            if entry["signoff"] == "same":
                origin = f"{entry['source']}, same as judged by {entry['run']}"
            elif entry["signoff"] == "run output":
                origin = f"output of {entry['run']}"
            else:
                origin = f"{entry['source']}, {entry['signoff']}"
            if entry["sha256"] != sha256(path):
                print(f"manifest: {name} changed after it was collected", file=sys.stderr)
                return 1
        elif name in written:
            origin = written[name]
        else:
            missing.append(name)
            continue
        lines.append(f"{sha256(path)}  {path.stat().st_size:>11}  {name}")
        lines.append(f"{'':>79}{origin}")
        count += 1

    if missing:
        print(f"manifest: no origin for {', '.join(missing)}", file=sys.stderr)
        return 1
    manifest.write_text("\n".join(lines) + "\n")
    print(f"manifest: {manifest}, {count} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
