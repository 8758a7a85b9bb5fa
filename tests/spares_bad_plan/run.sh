#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# An empty argument stays empty and fails, rather than fall back on the default.
DATABASE=${1-build/glasseye_chn_eco3/final.odb}
PLAN=${2-build/glasseye_chn_eco3/spare_plan.txt}
SCRATCH=${3:-build/spares_bad_plan}

for file in "$DATABASE" "$PLAN"; do
    if [ ! -s "$file" ]; then
        echo "FAIL missing $file"
        echo "spare bad plans: FAIL, nothing to break"
        exit 2
    fi
done
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"

# BROKEN PLANS
# garbled: the first cluster's x is not a number.
# empty: a plan with no line at all.
# missing: a plan that does not exist.
sed '0,/^cluster /s/^cluster \(c[0-9]*\) [^ ]*/cluster \1 x/' "$PLAN" > "$SCRATCH/garbled.txt"
: > "$SCRATCH/empty.txt"
if cmp -s "$PLAN" "$SCRATCH/garbled.txt"; then
    echo "spare bad plans: FAIL, the edit did not change $PLAN"
    exit 2
fi

# RUNS
rejected=0
cases=0

# run_case NAME PLAN STATUS EXPECTED_LINE
run_case() {
    local name=$1 plan=$2 expected_status=$3 expected=$4
    cases=$((cases + 1))
    DATABASE=$DATABASE PLAN=$plan openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$SCRATCH/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$expected_status" ] && grep -q "^$expected" "$SCRATCH/$name.log"; then
        echo "PASS $name: rejected, $(grep -m1 "^$expected" "$SCRATCH/$name.log")"
        rejected=$((rejected + 1))
    else
        echo "FAIL $name: status $status, expected $expected_status with '$expected' (see $SCRATCH/$name.log)"
    fi
}

run_case garbled "$SCRATCH/garbled.txt" 1 "FAIL plan: line [0-9]* cannot be read: cluster c[0-9]* x "
run_case empty "$SCRATCH/empty.txt" 1 "FAIL plan: no cluster planned"
run_case missing "$SCRATCH/missing.txt" 2 "ERROR: PLAN must name an existing file"

echo "spare bad plans: $([ "$rejected" -eq "$cases" ] && echo PASS || echo FAIL), $rejected of $cases rejected"
[ "$rejected" -eq "$cases" ]
