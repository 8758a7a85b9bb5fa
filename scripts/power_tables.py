#!/usr/bin/env python3
"""Power, leakage and threshold-voltage tables for a run record.

Reads one or more sign-off runs (report.json and power/instances.tsv) with the
cell list that eco_flow/measure.tcl wrote from the same database, and prints
reStructuredText tables side by side, one column per run.

    power_tables.py --run "release 1.1" build/signoff/glasseye_chn_eco1 build/glasseye_chn_eco2/measure_eco1 \\
                    --run "ECO 2" build/signoff/glasseye_chn_eco2 build/glasseye_chn_eco2/measure_eco2
"""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

COMPONENTS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
FLAVOURS = ["SLVT", "LVT", "RVT"]
CLASSES = ["data", "flop", "clock_buffer", "clock_gate", "macro"]
SLACK_BINS = [0, 10, 20, 50, 100, 150, 200, 300, 500]


class Run:
    def __init__(self, label, signoff, measure):
        self.label = label
        report = Path(signoff) / "report.json"
        instances = Path(signoff) / "power" / "instances.tsv"
        cells = Path(measure) / "cells.tsv"
        for path in (report, instances, cells):
            if not path.is_file() or path.stat().st_size == 0:
                sys.exit(f"power_tables: missing {path}")
        self.figures = json.loads(report.read_text())["figures"]
        self.paths = {}
        self.signoff_slack = {}
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            facts = Path(signoff) / "timing" / "func" / corner / "sta.tsv"
            if not facts.is_file():
                sys.exit(f"power_tables: missing {facts}")
            rows = []
            with open(facts) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "slack" and fields[2] in (check, "output " + check):
                        rows.append((float(fields[4]) * 1e3, fields[6], fields[5]))
            if not rows:
                sys.exit(f"power_tables: no {check} slack in {facts}")
            self.paths[(corner, check)] = sorted(rows)[:5]
            self.signoff_slack[(corner, check)] = {end: slack for slack, _, end in sorted(rows, reverse=True)}
        self.session_slack = {"max": {}, "min": {}}
        endpoints = Path(measure) / "endpoints.tsv"
        if not endpoints.is_file():
            sys.exit(f"power_tables: missing {endpoints}")
        with open(endpoints) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                self.session_slack[row["check"]][row["endpoint"].replace("\\", "")] = float(row["slack_ps"])
        self.leakage = {}
        with open(instances) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                self.leakage[row["instance"]] = float(row["leakage_w"]) * 1e3
        self.cells = []
        with open(cells) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                row["name"] = row["instance"].replace("\\", "")
                self.cells.append(row)
        names = {cell["name"] for cell in self.cells}
        missing = [name for name in self.leakage if name not in names]
        if missing or len(names) != len(self.leakage):
            sys.exit(f"power_tables: {label}: {len(missing)} power instances are not in the cell list, "
                     f"{len(names)} cells against {len(self.leakage)} power instances")

    def figure(self, name):
        if name not in self.figures:
            sys.exit(f"power_tables: {self.label} has no figure {name}")
        return self.figures[name]

    def leakage_by(self, key):
        sums = collections.Counter()
        for cell in self.cells:
            sums[key(cell)] += self.leakage[cell["name"]]
        return sums


def unit(cell):
    if cell["class"] == "clock_buffer":
        return "clock tree buffers"
    if cell["class"] == "macro":
        return "SRAM macros"
    # A flat name keeps its hierarchy as unescaped slashes
    parts = re.split(r"(?<!\\)/", cell["instance"])
    return parts[0] if len(parts) > 1 else "top level"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(value) for value in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("LABEL", "SIGNOFF_OUT", "MEASURE_DIR"))
    args = parser.parse_args()
    runs = [Run(*run) for run in args.run]
    labels = [run.label for run in runs]

    print("Power by component at SS, mW (sign-off ``power``):\n")
    print(table(["figure"] + labels, [[name] + [f"{run.figure(name):.3f}" for run in runs] for name in COMPONENTS]))

    print("Leakage by class and flavour, mW:\n")
    rows = []
    sums = [run.leakage_by(lambda cell: (cell["class"], cell["flavour"])) for run in runs]
    for cell_class in CLASSES:
        for flavour in (["none"] if cell_class == "macro" else FLAVOURS):
            values = [total[(cell_class, flavour)] for total in sums]
            if any(values):
                rows.append([f"{cell_class} {flavour}".replace(" none", "")] + [f"{value:.4f}" for value in values])
    rows.append(["total"] + [f"{sum(total.values()):.4f}" for total in sums])
    print(table(["cells"] + labels, rows))

    print("Leakage by unit, mW:\n")
    sums = [run.leakage_by(unit) for run in runs]
    units = sorted(set().union(*sums), key=lambda name: -sums[0][name])
    print(table(["unit"] + labels, [[name] + [f"{total[name]:.4f}" for total in sums] for name in units]))

    print("Standard cells by flavour (fill, tap and tie cells aside):\n")
    rows = []
    for flavour in FLAVOURS:
        row = [flavour]
        for run in runs:
            logic = [cell for cell in run.cells if cell["class"] in CLASSES[:4]]
            count = sum(cell["flavour"] == flavour for cell in logic)
            row.append(f"{count} ({100 * count / len(logic):.1f}%)")
        rows.append(row)
    print(table(["flavour"] + labels, rows))

    print("Setup and hold slack by mode and corner, ps (sign-off ``slack``):\n")
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                rows.append([f"{mode} {corner} {check}"] + [f"{1e3 * run.figure(name):.1f}" for run in runs])
    print(table(["mode, corner, check"] + labels, rows))

    for run in runs:
        for (corner, check), paths in run.paths.items():
            print(f"Worst {check} endpoints of {run.label} in func mode at {corner}:\n")
            print(table(["slack (ps)", "from", "to"], [[f"{slack:.2f}", start, end] for slack, start, end in paths]))

    print("This session's slack minus sign-off's, on the endpoints below 300 ps in the session, ps:\n")
    rows = []
    for run in runs:
        for corner, check, side in (("SS", "setup", "max"), ("FF", "hold", "min")):
            signoff = run.signoff_slack[(corner, check)]
            differences = sorted(slack - signoff[name] for name, slack in run.session_slack[side].items() if name in signoff)
            if not differences:
                sys.exit(f"power_tables: {run.label}: no {check} endpoint in both lists")
            count = len(differences)
            rows.append([run.label, f"{check} at {corner}", count, f"{differences[0]:.2f}",
                         f"{differences[count // 2]:.2f}", f"{differences[(999 * count) // 1000]:.2f}", f"{differences[-1]:.2f}"])
    print(table(["run", "check", "endpoints", "least", "median", "99.9%", "most"], rows))

    for run in runs:
        print(f"Swappable cells of {run.label} by flavour and worst setup slack at SS, ps:\n")
        counts = collections.Counter()
        for cell in run.cells:
            if cell["swappable"] != "1" or cell["class"] != "data" or cell["flavour"] not in FLAVOURS:
                continue
            slack = float(cell["setup_ps"]) if cell["setup_ps"] else float("inf")
            low = max([bound for bound in SLACK_BINS if bound <= slack], default=None)
            counts[(cell["flavour"], low)] += 1
        edges = [None] + SLACK_BINS
        names = ["below 0"] + [f"{low} to {high}" for low, high in zip(SLACK_BINS, SLACK_BINS[1:])] + [f"{SLACK_BINS[-1]} and more"]
        print(table(["slack"] + FLAVOURS, [[name] + [counts[(flavour, low)] for flavour in FLAVOURS]
                                           for name, low in zip(names, edges)]))


if __name__ == "__main__":
    main()
