#!/usr/bin/env python3
"""Print each check of each level's sign-off report with its items passed, as the records quote it.

Usage: scripts/signoff_excerpt.py SIGNOFF_DIR LEVEL... (SIGNOFF_DIR holds LEVEL/report.json)
"""
import json
import sys


def excerpt(folder, level, width=90):
    with open(f"{folder}/{level}/report.json") as handle:
        report = json.load(handle)
    lines = [f"    {level}: {report['verdict']}"]
    line = "      "
    for name, check in report["checks"].items():
        items = check.get("items", [])
        text = f"{name} {check['status']}"
        if items:
            passed = sum(1 for item in items if item["status"] == "pass")
            text += f" {passed}/{len(items)}"
        if len(line) + len(text) + 2 > width:
            lines.append(line.rstrip(", "))
            line = "      "
        line += text + ", "
    lines.append(line.rstrip(", "))
    return lines


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    for level in sys.argv[2:]:
        print("\n".join(excerpt(sys.argv[1], level)))


if __name__ == "__main__":
    main()
