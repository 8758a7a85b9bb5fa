#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# MUTANTS
# Each mutant holds rst_n at 1 in the next-state logic of one register. The
# reset branch then takes that register's functional assignment, which is
# written out in full in place of its reset value.
MUTANTS = {
    "nco_restart": {
        "source": "nco.v",
        "module": ("nco", "nco_restart_mutant"),
        "edit": ("        restart <= 1'b0;\n", "        restart <= trigger;\n"),
    },
    "nco_seen": {
        "source": "nco.v",
        "module": ("nco", "nco_seen_mutant"),
        "edit": ("        seen <= 1'b0;\n", "        if (sample_valid)\n            seen <= 1'b1;\n"),
    },
    "sincos_valid_partial": {
        "source": "sincos.v",
        "module": ("sincos", "sincos_mutant"),
        "edit": ("        valid_partial <= 1'b0;\n", "        valid_partial <= valid_table;\n"),
    },
}


def build(name, rtl, out):
    mutant = MUTANTS[name]
    text = (rtl / mutant["source"]).read_text()

    old_module, new_module = mutant["module"]
    text, renamed = re.subn(rf"^module {old_module}\b", f"module {new_module}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"{name}: module {old_module} found {renamed} times")

    old, new = mutant["edit"]
    if text.count(old) != 1:
        sys.exit(f"{name}: edit site found {text.count(old)} times")
    text = text.replace(old, new)

    target = out / f"{new_module}.v"
    target.write_text(text)
    print(f"{name}: {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("names", nargs="*", default=sorted(MUTANTS))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        build(name, args.rtl, args.out)


if __name__ == "__main__":
    main()
