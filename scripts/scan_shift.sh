#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

NETLIST=${1:-${NETLIST:-build/glasseye_chn/final.v}}
CHAINS=${2:-${CHAINS:-build/glasseye_chn/scan_chains.txt}}
WORK=${WORK:-build/scan_shift}

cannot_run() {
    echo "FAIL $*"
    echo "scan shift: FAIL, the check could not run"
    exit 2
}

# INPUTS AND TOOLS
for tool in yosys iverilog vvp python3 tclsh; do
    command -v "$tool" >/dev/null || cannot_run "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"
for file in "$NETLIST" "$CHAINS" tb/scan_shift_tb.sv models/icg.v models/fakeram_256x128.v models/fakeram7_64x28.v eco_flow/spare_recipe.tcl; do
    [ -s "$file" ] || cannot_run "missing $file"
done
spare_prefix=$(echo 'source eco_flow/spare_recipe.tcl; puts $spare_prefix' | tclsh 2>&1) && [ -n "$spare_prefix" ] \
    || cannot_run "the spare prefix could not be read from eco_flow/spare_recipe.tcl: $spare_prefix"
rm -rf "$WORK"
mkdir -p "$WORK" || cannot_run "cannot create $WORK"

# A database, such as place.odb, is written out as a netlist first.
if [[ $NETLIST == *.odb ]]; then
    command -v openroad >/dev/null || cannot_run "openroad is not installed"
    echo "read_db $NETLIST; write_verilog $WORK/database.v" > "$WORK/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$WORK/write_netlist.tcl" > "$WORK/write_netlist.log" 2>&1 && [ -s "$WORK/database.v" ] \
        || cannot_run "openroad could not write a netlist from $NETLIST (see $WORK/write_netlist.log)"
    NETLIST=$WORK/database.v
fi

# CELL MODELS
# read_liberty skips cells without a function (the clock gates), which come from models/icg.v.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/*_{LVT,RVT,SLVT}_SS_* 2>/dev/null)
[ -n "$libraries" ] || cannot_run "no SS Liberty files under \$FLOW_HOME/platforms/asap7/lib/NLDM"
commands=""
for library in $libraries; do
    commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$WORK/cells.log" -p "$commands write_verilog -noattr $WORK/cells.v" >/dev/null 2>&1 \
    || cannot_run "yosys could not turn the Liberty files into models (see $WORK/cells.log)"

# NETLIST AND CHAIN FILE
# Writes the netlist without its physical-only cells and the bench's plusargs, or fails.
# Spare scan flops are left off the chain rule: they hold no state, sit on no
# chain, and their clock pins are tied low so that they add no clock sink.
SPARE_PREFIX=$spare_prefix python3 - "$NETLIST" "$CHAINS" "$WORK" models/icg.v models/fakeram_256x128.v models/fakeram7_64x28.v > "$WORK/prepare.log" 2>&1 <<'EOF'
import os
import re
import sys

netlist_path, chains_path, work = sys.argv[1:4]
model_files = [work + "/cells.v"] + sys.argv[4:]
problems = []

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)

# modules with a model
models = set()
for path in model_files:
    text = open(path).read()
    models.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))
    models.update(re.findall(r"^`ASAP7_ICG\((\w+)\)", text, re.M))

# instances of the netlist
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.?)", re.M)
kept = []
cells = {}
unmodelled = {}
for line in open(netlist_path):
    match = instance.match(line)
    if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
        cell, name, rest = match.groups()
        # Physical-only cells (taps, fillers) connect nothing and are left out.
        if rest == ")" and cell not in models:
            continue
        cells[name[1:] if name.startswith("\\") else name] = cell
        if cell not in models:
            unmodelled[cell] = unmodelled.get(cell, 0) + 1
    kept.append(line)
for cell, count in sorted(unmodelled.items()):
    problems.append(f"FAIL models: no simulation model for {cell} ({count} instances)")
if not cells:
    problems.append(f"FAIL netlist: no cell instances found in {netlist_path}")

# chain file
lengths = {}
listed = {}
current = None
header = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)$")
lines = open(chains_path).read().splitlines()
if not lines or not lines[0].startswith("#"):
    problems.append("FAIL chain file: the first line is not a comment")
for number, line in enumerate(lines[1:], 2):
    line = line.strip()
    if not line:
        continue
    found = header.match(line)
    if found:
        chain, port_in, port_out, clock, length = found.groups()
        current = int(chain)
        expected_clock = "clk" if current < 8 else "cfg_clk"
        if current in lengths or port_in != chain or port_out != chain or clock != expected_clock:
            problems.append(f"FAIL chain file: line {number} is not the expected header of chain {chain}")
        lengths[current] = int(length)
        listed[current] = []
    elif line.startswith("chain "):
        problems.append(f"FAIL chain file: line {number} is not a chain header")
    elif current is None:
        problems.append(f"FAIL chain file: line {number} comes before any chain header")
    else:
        listed[current].append(unescape(line))
if sorted(lengths) != list(range(9)):
    problems.append(f"FAIL chain file: chains {sorted(lengths)} instead of 0 to 8")

owner = {}
for chain in sorted(lengths):
    flops = listed[chain]
    if len(flops) != lengths[chain]:
        problems.append(f"FAIL chain {chain}: the header gives {lengths[chain]} flops and {len(flops)} are listed")
    for flop in flops:
        if not cells.get(flop, "").startswith("SDFH"):
            problems.append(f"FAIL chain {chain}: {flop} is not a scan flop of the netlist")
        if flop in owner:
            problems.append(f"FAIL chain {chain}: {flop} is also on chain {owner[flop]}")
        owner[flop] = chain
spare_prefix = os.environ["SPARE_PREFIX"]
spares = [name for name, cell in cells.items()
          if cell.startswith("SDFH") and name not in owner and name.startswith(spare_prefix)]
unchained = [name for name, cell in cells.items()
             if cell.startswith("SDFH") and name not in owner and not name.startswith(spare_prefix)]
if unchained:
    problems.append(f"FAIL chains: {len(unchained)} scan flops are on no chain, such as {unchained[0]}")

for problem in problems[:20]:
    print(problem)
if problems:
    print(f"scan shift: FAIL, {len(problems)} problems in the netlist or chain file")
    sys.exit(1)

open(work + "/netlist.v", "w").writelines(kept)
with open(work + "/lengths.args", "w") as out:
    out.write(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(9)) + "\n")
print(f"netlist: {len(cells)} cells, {len(owner)} scan flops on 9 chains, {len(spares)} spare scan flops left out, every cell modelled")
EOF
status=$?
cat "$WORK/prepare.log"
if [ "$status" -eq 1 ] && grep -q '^scan shift: FAIL' "$WORK/prepare.log"; then
    exit 1
fi
[ "$status" -eq 0 ] || cannot_run "the netlist or chain file could not be read"

# SIMULATION
iverilog -g2012 -o "$WORK/sim.vvp" -s scan_shift_tb tb/scan_shift_tb.sv "$WORK/netlist.v" "$WORK/cells.v" \
    models/icg.v models/fakeram_256x128.v models/fakeram7_64x28.v > "$WORK/compile.log" 2>&1 \
    || { tail -20 "$WORK/compile.log"; cannot_run "iverilog could not compile the netlist (see $WORK/compile.log)"; }
# shellcheck disable=SC2046
timeout 1800 vvp -n "$WORK/sim.vvp" $(cat "$WORK/lengths.args") > "$WORK/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$WORK/sim.log"
summary=$(grep '^scan shift:' "$WORK/sim.log")
[ "$status" -eq 0 ] && [ -n "$summary" ] || { tail -5 "$WORK/sim.log"; cannot_run "the simulation ended without a result (status $status)"; }
echo "$summary"
[ "$(grep -c '^PASS chain' "$WORK/sim.log")" -eq 9 ] && [[ $summary == "scan shift: PASS"* ]]
