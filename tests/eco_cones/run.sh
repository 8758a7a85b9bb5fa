#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

SCRATCH=${1:-build/eco_cones}
source build/glasseye_chn/orfs.env
rejected=0
cases=0

# run_case FAULT
run_case() {
    local fault=$1 copy=$SCRATCH/$1
    cases=$((cases + 1))
    rm -rf "$copy"
    mkdir -p "$copy"
    python3 eco_flow/cones.py --old build/glasseye_chn/final.v --old-synth build/glasseye_chn/synth.v \
        --new build/glasseye_chn_eco1/synth.v --liberty $WC_NLDM_LIB_FILES $ADDITIONAL_LIBS \
        --hold scan_en=0 --hold test_mode=0 --prefix eco1_ --threads 4 --scratch "$copy/z3" \
        --inject-fault "$fault" --out "$copy/eco1.patch" > "$copy/run.log" 2>&1
    local status=$?
    if [ "$status" -eq 1 ] && grep -q "^cones: FAILED: self-check:" "$copy/run.log" && [ ! -e "$copy/eco1.patch" ]; then
        echo "PASS $fault: rejected, $(grep -m1 '^cones: FAILED' "$copy/run.log")"
        rejected=$((rejected + 1))
    else
        echo "FAIL $fault: not rejected by the self-check (status $status, see $copy/run.log)"
    fi
}

# CASES
run_case invert-cut
run_case drop-gate
run_case skip-rewire
run_case swap-combine

echo "eco cones bad patches: $([ "$rejected" -eq "$cases" ] && echo PASS || echo FAIL), $rejected of $cases rejected"
[ "$rejected" -eq "$cases" ]
