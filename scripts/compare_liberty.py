#!/usr/bin/env python3
"""Compares two revisions of the block's Liberty models, line by line.

    compare_liberty.py OLD_DIR NEW_DIR [--limit-ps PS]

For each of the six models (SS, TT and FF, max and min) in both folders, the
two files must have the same lines except for the numbers of `values(...)`
tables, of pin capacitances and of the cell's `area`: the same cell, pins,
arcs, table templates and indices. The script prints, for each model, how
many table lines differ and the largest difference of a table entry (the
models are in ps and fF), the largest change of a pin capacitance, and the
change of area. It fails when a file is missing or unreadable, when any other
line differs, or when an entry or a capacitance moves by more than --limit-ps.
"""
import argparse
import re
import sys

CORNERS = ["SS", "TT", "FF"]
BOUNDS = ["max", "min"]
VALUES = re.compile(r'^(\s*values\()(.*)(\);?\s*)$')
AREA = re.compile(r'^(\s*area\s*:\s*)([-+0-9.eE]+)(\s*;?\s*)$')
CAPACITANCE = re.compile(r'^(\s*(?:rise_|fall_)?capacitance\s*:\s*)([-+0-9.eE]+)(\s*;?\s*)$')


def numbers(text):
    return [float(word) for word in re.findall(r'[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?', text)]


def compare(old_path, new_path):
    with open(old_path) as handle:
        old = handle.read().splitlines()
    with open(new_path) as handle:
        new = handle.read().splitlines()
    if len(old) != len(new):
        raise ValueError(f"{len(old)} lines against {len(new)}")
    tables = 0
    total = sum(1 for line in old if VALUES.match(line))
    worst = 0.0
    worst_line = None
    pin_capacitance = 0.0
    area = (None, None)
    for number, (a, b) in enumerate(zip(old, new), 1):
        if a == b:
            continue
        va, vb = VALUES.match(a), VALUES.match(b)
        aa, ab = AREA.match(a), AREA.match(b)
        ca, cb = CAPACITANCE.match(a), CAPACITANCE.match(b)
        if va and vb and va.group(1) == vb.group(1):
            na, nb = numbers(va.group(2)), numbers(vb.group(2))
            if len(na) != len(nb) or not na:
                raise ValueError(f"line {number}: the tables differ in size")
            tables += 1
            difference = max(abs(x - y) for x, y in zip(na, nb))
            if difference > worst:
                worst, worst_line = difference, number
        elif ca and cb and ca.group(1) == cb.group(1):
            pin_capacitance = max(pin_capacitance, abs(float(ca.group(2)) - float(cb.group(2))))
        elif aa and ab:
            area = (float(aa.group(2)), float(ab.group(2)))
        else:
            raise ValueError(f"line {number} differs beyond its numbers: {a.strip()!r} against {b.strip()!r}")
    return tables, total, worst, worst_line, pin_capacitance, area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    # Half of the 10 ps that the specification allows between the models and
    # the routed macro: a revision that moves an arc further is no view swap.
    parser.add_argument("--limit-ps", type=float, default=5.0,
                        help="largest allowed change of a table entry (default 5 ps)")
    parser.add_argument("--design", default="glasseye_chn")
    args = parser.parse_args()
    failed = 0
    print(f"model     tables changed   largest change (ps or fF)   pin capacitance (fF)   area (um2)")
    for corner in CORNERS:
        for bound in BOUNDS:
            name = f"{args.design}_{corner}_{bound}.lib"
            try:
                tables, total, worst, line, pin_capacitance, area = compare(f"{args.old}/{name}", f"{args.new}/{name}")
            except (OSError, ValueError) as error:
                print(f"FAIL {name}: {error}")
                failed += 1
                continue
            area_text = "unchanged" if area[0] is None else f"{area[0]:.3f} -> {area[1]:.3f}"
            where = f" (line {line})" if line else ""
            print(f"{corner} {bound:3}    {tables:5d} of {total:5d}   {worst:9.5f}{where:14}      "
                  f"{pin_capacitance:9.5f}              {area_text}")
            if worst > args.limit_ps:
                print(f"FAIL {name}: an entry moved by {worst:.5f}, over {args.limit_ps}")
                failed += 1
            elif pin_capacitance > args.limit_ps:
                print(f"FAIL {name}: a pin capacitance moved by {pin_capacitance:.5f}, over {args.limit_ps}")
                failed += 1
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"compare_liberty: {verdict}, {6 - failed} of 6 models differ only in table numbers, pin capacitances and area, "
          f"each entry within {args.limit_ps} (ps or fF)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
