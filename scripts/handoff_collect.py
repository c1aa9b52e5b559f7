#!/usr/bin/env python3
"""Copies the signed-off views of every level into the hand-off package and records where they came from."""

import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], cwd=ROOT, check=True, capture_output=True, text=True).stdout


def read_config(path, seen=()):
    """A sign-off configuration with the files that it includes, whose tables and lists add up."""
    if path in seen:
        raise ValueError(f"{path} includes itself")
    with open(ROOT / path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    parts = [read_config(name, seen + (path,)) for name in ([included] if isinstance(included, str) else included)]
    merged = {}
    for part in parts + [config]:
        for key, value in part.items():
            if isinstance(value, dict) and isinstance(merged.get(key), dict):
                merged[key] = {**merged[key], **value}
            elif isinstance(value, list) and isinstance(merged.get(key), list):
                merged[key] = merged[key] + value
            elif key in merged:
                raise ValueError(f"{path}: {key} is set twice")
            else:
                merged[key] = value
    return merged


def level_runs(entries, signoff, levels):
    """Configuration and run folder of each level, from CONFIG or CONFIG:RUN. The level is CONFIG up to its first '-'."""
    runs = {}
    faults = []
    for entry in entries:
        config, _, run = entry.partition(":")
        level = config.split("-", 1)[0]
        if level not in levels:
            faults.append(f"{config} is the configuration of no level ({', '.join(levels)})")
        elif level in runs:
            faults.append(f"{level} has two configurations, {runs[level][0]} and {config}")
        else:
            runs[level] = (config, signoff / (run or config))
    faults += [f"no configuration given for {level}" for level in levels if level not in runs]
    return {level: runs[level] for level in levels if level in runs}, faults


class Package:
    def __init__(self, out):
        self.out = out
        self.files = {}
        self.faults = []

    def take(self, source, target, recorded=None, label=None):
        """Copies SOURCE to TARGET under the package (or the work folder) and notes its sum."""
        source = pathlib.Path(source)
        if not (ROOT / source).is_file():
            self.faults.append(f"{source} is missing")
            return None
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, target)
        digest = sha256(target)
        if recorded is None:
            status = "run output" if label else "not recorded"
        elif recorded == digest:
            status = "same"
        else:
            status = "DIFFERS"
            self.faults.append(f"{source} differs from the file that {label} judged")
        if target.is_relative_to(self.out):
            if status == "not recorded":
                self.faults.append(f"{source} goes into the package, but no sign-off run recorded it")
            self.files[str(target.relative_to(self.out))] = {"source": str(source), "sha256": digest,
                                                             "signoff": status, "run": label}
        return digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="folder of the sign-off runs")
    parser.add_argument("--configs", nargs="+", required=True,
                        help="CONFIG or CONFIG:RUN for each level; the run folder is CONFIG unless RUN is given")
    parser.add_argument("--stamps", type=pathlib.Path, required=True, help="the layout flow's stamp folder")
    parser.add_argument("--levels", nargs="+", required=True, help="levels, the top last")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="package folder")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="work folder")
    arguments = parser.parse_args()

    runs, faults = level_runs(arguments.configs, arguments.signoff, arguments.levels)
    configs = {}
    for level, (name, _) in runs.items():
        try:
            configs[level] = read_config(f"signoff/{name}.toml")
        except (OSError, tomllib.TOMLDecodeError, ValueError) as error:
            faults.append(f"signoff/{name}.toml: {error}")
    if faults:
        for fault in faults:
            print(f"handoff: {fault}", file=sys.stderr)
        return 1

    # commit and tree, before anything is written
    status = git("status", "--porcelain").splitlines()
    provenance = {
        "commit": git("rev-parse", "HEAD").strip(),
        "clean": not status,
        "changed": [line[3:] for line in status],
        "runs": {},
    }

    package = Package(arguments.out)
    arguments.work.mkdir(parents=True, exist_ok=True)
    top = arguments.levels[-1]
    top_config = configs[top]
    reports = {}

    # Each run's report is copied first and compared again at the end, because a new run
    # empties its folder before it starts. The report names the configuration that made it.
    for level, (name, run) in runs.items():
        report_copy = arguments.work / f"{level}.report.json"
        if package.take(run / "report.json", report_copy) is None:
            continue
        report = json.loads(report_copy.read_text())
        expected = configs[level].get("name", name)
        if report["name"] != expected or report["top"] != level:
            package.faults.append(f"{run} is a run of {report['name']} ({report['top']}), "
                                  f"not of signoff/{name}.toml ({expected}, {level})")
            continue
        reports[level] = report
        provenance["runs"][level] = {
            "folder": str(run),
            "config": f"signoff/{name}.toml",
            "verdict": report["verdict"],
            "version": report["version"],
            "report_sha256": sha256(report_copy),
            "figures": report["figures"],
        }

    if len(reports) != len(arguments.levels):
        for fault in package.faults:
            print(f"handoff: {fault}", file=sys.stderr)
        return 1

    # Every file that a run read carries its sum in that run's report.
    recorded = {}
    for level, report in reports.items():
        for path, digest in report["inputs"].items():
            recorded.setdefault(path, []).append((runs[level][1].name, digest))

    def record(path):
        entries = recorded.get(str(path), [])
        digests = {digest for _, digest in entries}
        if len(digests) > 1:
            package.faults.append(f"the runs read different versions of {path}")
        return (entries[0][1], ", ".join(name for name, _ in entries)) if entries else (None, None)

    for level, (name, run) in runs.items():
        config = configs[level]
        run_name = run.name
        level_dir = arguments.out / level

        # layout and the routed database that the netlist is written from
        gds = config["files"]["gds"]
        package.take(gds, level_dir / f"{level}.gds", *record(gds))
        definition = config["files"]["def"]
        def_sum, def_runs = record(definition)
        if def_sum is None:
            package.faults.append(f"no sign-off run judged {definition}")
        package.take(definition, arguments.work / f"{level}.def", def_sum, def_runs)

        # The partitions' views and GDS are those that the top was built and signed off with,
        # and its configuration names the partition's run where it names one.
        if level != top:
            macro = next((entry for entry in top_config.get("macro", []) if entry["name"] == level), None)
            if macro is None:
                package.faults.append(f"signoff/{runs[top][0]}.toml names no views of {level}")
                continue
            if macro.get("gds", gds) != gds:
                package.faults.append(f"signoff/{runs[top][0]}.toml merges {macro['gds']} as {level}, not {gds}")
            if "report" in macro and (ROOT / macro["report"]).resolve() != (ROOT / run / "report.json").resolve():
                package.faults.append(f"signoff/{runs[top][0]}.toml takes {level} from {macro['report']}, not from {run}")
            package.take(macro["lef"], level_dir / f"{level}.lef", *record(macro["lef"]))
            for role, corner in CORNERS.items():
                package.take(macro["lib"][role], level_dir / f"{level}_{corner}.lib", *record(macro["lib"][role]))

            # The views belong to the signed-off netlist and routed database.
            views = pathlib.Path(macro["lef"]).parent
            netlist_sum = ROOT / views / "netlist.sha256"
            synth_sum, _ = record(config["files"]["synth"])
            if not netlist_sum.is_file() or netlist_sum.read_text().split()[0] != synth_sum:
                package.faults.append(f"the views of {level} were not written from the netlist that {run_name} judged")
            stamp = ROOT / arguments.stamps / f"finish-{name}.sum"
            stamped = {line.split()[1]: line.split()[0] for line in stamp.read_text().splitlines()
                       if len(line.split()) == 2} if stamp.is_file() else {}
            if stamped.get(definition) != def_sum:
                package.faults.append(f"the views of {level} were not written from the routed database that {run_name} judged")

        # parasitics and the constraints of each mode, as the run read them
        for corner in CORNERS.values():
            package.take(run / "parasitics" / f"{corner}.spef", level_dir / f"{level}_{corner}.spef", None, run_name)
        modes = config.get("mode", [])
        if not modes:
            package.faults.append(f"signoff/{name}.toml names no mode")
        for mode in modes:
            for sdc in mode["sdc"]:
                package.take(sdc, level_dir / "sdc" / "source" / pathlib.Path(sdc).name, *record(sdc))
            for corner in CORNERS.values():
                package.take(run / "timing" / mode["name"] / corner / "effective.sdc",
                             level_dir / "sdc" / f"{level}_{mode['name']}_{corner}.sdc", None, run_name)

    # the runs are unchanged since their reports were copied
    for level, (_, run) in runs.items():
        report = ROOT / run / "report.json"
        if not report.is_file() or sha256(report) != provenance["runs"][level]["report_sha256"]:
            package.faults.append(f"{run} changed while the package was collected")

    provenance["files"] = package.files
    (arguments.work / "provenance.json").write_text(json.dumps(provenance, indent=1) + "\n")

    for level, run in provenance["runs"].items():
        print(f"handoff: {level} from {run['folder']} ({run['config']}), {run['verdict']}")
    print(f"handoff: commit {provenance['commit'][:12]}, tree {'clean' if provenance['clean'] else 'modified'}")
    if package.faults:
        for fault in dict.fromkeys(package.faults):
            print(f"handoff: {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
