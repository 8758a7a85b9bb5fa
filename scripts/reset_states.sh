#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

RTL=rtl
WORK=${WORK:-build/reset_states}
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) [ $# -ge 2 ] || { echo "--rtl needs a directory"; exit 2; }; RTL=$2; shift 2 ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

cannot_run() {
    echo "FAIL $*"
    echo "reset states: FAIL, the check could not run"
    exit 2
}

# SOURCES
for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || cannot_run "$tool is not installed"
done
[ -d "$RTL" ] || cannot_run "no RTL directory $RTL"
# design.json names the files under rtl/, which is swapped for the directory given.
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
' "$RTL") || cannot_run "design.json could not be read"
[ ${#sources[@]} -gt 0 ] || cannot_run "design.json lists no files"
for file in "${sources[@]}" tb/reset_states_tb.sv models/icg.v models/fakeram_256x128.v models/fakeram7_64x28.v; do
    [ -s "$file" ] || cannot_run "missing $file"
done
rm -rf "$WORK"
mkdir -p "$WORK" || cannot_run "cannot create $WORK"

# SIMULATION
echo "RTL from $RTL; data inputs are X while their valid or request is low"
iverilog -g2012 -I "$RTL" -o "$WORK/sim.vvp" -s reset_states_tb tb/reset_states_tb.sv "${sources[@]}" \
    models/icg.v models/fakeram_256x128.v models/fakeram7_64x28.v > "$WORK/compile.log" 2>&1 \
    || { tail -20 "$WORK/compile.log"; cannot_run "iverilog could not compile the RTL (see $WORK/compile.log)"; }
timeout 600 vvp -n "$WORK/sim.vvp" > "$WORK/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|note)' "$WORK/sim.log"
summary=$(grep '^reset states:' "$WORK/sim.log")
[ "$status" -eq 0 ] && [ -n "$summary" ] || { tail -5 "$WORK/sim.log"; cannot_run "the simulation ended without a result (status $status)"; }
echo "$summary"
[[ $summary == "reset states: PASS"* ]] && ! grep -q '^FAIL' "$WORK/sim.log"
