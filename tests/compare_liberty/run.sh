#!/usr/bin/env bash
# Bad inputs for scripts/compare_liberty.py: a copy of the committed views
# with a renamed pin, one with an arc moved by 6 ps and one with a pin
# capacitance 6 fF larger. Each must fail, and the views compared with
# themselves must pass.
set -u -o pipefail
cd "$(dirname "$0")/../.."
SCRATCH=${1:-build/compare_liberty}
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH/renamed" "$SCRATCH/moved" "$SCRATCH/loaded"
cp views/glasseye_chn_*.lib "$SCRATCH/renamed/"
cp views/glasseye_chn_*.lib "$SCRATCH/moved/"
cp views/glasseye_chn_*.lib "$SCRATCH/loaded/"
sed -i '0,/pin("scan_out\[6\]")/s//pin("scan_out[16]")/' "$SCRATCH/renamed/glasseye_chn_TT_min.lib"
# The first entry of the first table after scan_out[6], 6 ps later.
python3 - "$SCRATCH/moved/glasseye_chn_SS_max.lib" <<'PY'
import re, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
start = next(i for i, l in enumerate(lines) if 'pin("scan_out[6]")' in l)
index = next(i for i in range(start, len(lines)) if lines[i].strip().startswith("values("))
values = re.search(r'values\("([^"]*)"\)', lines[index]).group(1).split(",")
values[0] = f"{float(values[0]) + 6.0:.5f}"
lines[index] = re.sub(r'values\("[^"]*"\)', 'values("' + ",".join(values) + '")', lines[index])
open(path, "w").write("\n".join(lines))
PY
# The first pin capacitance after scan_in[6], 6 fF larger.
python3 - "$SCRATCH/loaded/glasseye_chn_FF_min.lib" <<'PY'
import re, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
start = next(i for i, l in enumerate(lines) if 'pin("scan_in[6]")' in l)
index = next(i for i in range(start, len(lines)) if re.match(r"\s*capacitance\s*:", lines[i]))
value = float(re.search(r":\s*([-+0-9.eE]+)", lines[index]).group(1))
lines[index] = re.sub(r":\s*[-+0-9.eE]+", f": {value + 6.0:.4f}", lines[index])
open(path, "w").write("\n".join(lines))
PY
failed=0
expect() {
    local name=$1 status=$2 pattern=$3 log=$SCRATCH/$1.log
    shift 3
    "$@" >"$log" 2>&1
    local got=$?
    if [ "$got" -eq "$status" ] && grep -q "$pattern" "$log"; then
        echo "PASS $name: status $got, $(grep -m1 "$pattern" "$log")"
    else
        echo "FAIL $name: status $got, expected $status with '$pattern' (see $log)"
        failed=$((failed + 1))
    fi
}
expect same 0 "compare_liberty: PASS" python3 scripts/compare_liberty.py views views
expect renamed 1 "FAIL glasseye_chn_TT_min.lib: line" python3 scripts/compare_liberty.py views "$SCRATCH/renamed"
expect moved 1 "FAIL glasseye_chn_SS_max.lib: an entry moved by 6.0" python3 scripts/compare_liberty.py views "$SCRATCH/moved"
expect loaded 1 "FAIL glasseye_chn_FF_min.lib: a pin capacitance moved by 6.0" python3 scripts/compare_liberty.py views "$SCRATCH/loaded"
echo "compare_liberty bad inputs: $([ "$failed" -eq 0 ] && echo PASS || echo FAIL), $((4 - failed)) of 4 as expected"
[ "$failed" -eq 0 ]
