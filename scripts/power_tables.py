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
