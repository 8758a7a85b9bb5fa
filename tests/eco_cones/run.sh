#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# run.sh [SCRATCH [ECO_BUILD [RELEASE_BUILD]]]
# Each case plants one fault in eco_flow/cones.py's patch (--inject-fault),
# and its self-check must then reject the patch.
SCRATCH=${1:-build/eco_cones}
ECO=${2:-build/glasseye_chn_eco1}
RELEASE=${3:-build/glasseye_chn}
for file in "$RELEASE/final.v" "$RELEASE/synth.v" "$ECO/synth.v" "$RELEASE/orfs.env"; do
    [ -s "$file" ] || { echo "ERROR: missing $file"; exit 2; }
done
source "$RELEASE/orfs.env"
rejected=0
cases=0

# run_case FAULT
run_case() {
    local fault=$1 copy=$SCRATCH/$1
    cases=$((cases + 1))
    rm -rf "$copy"
    mkdir -p "$copy"
    python3 eco_flow/cones.py --old "$RELEASE/final.v" --old-synth "$RELEASE/synth.v" \
        --new "$ECO/synth.v" --liberty $WC_NLDM_LIB_FILES $ADDITIONAL_LIBS \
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
