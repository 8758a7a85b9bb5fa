#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

SCRATCH=${1:-build/reset_unreset_flops}
rejected=0
cases=0

# run_case NAME FILE SED_SCRIPT EXPECTED_FAIL
run_case() {
    local name=$1 file=$2 edit=$3 expected=$4 copy=$SCRATCH/$1
    cases=$((cases + 1))
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    sed -z -i "$edit" "$copy/rtl/$file"
    if cmp -s "rtl/$file" "$copy/rtl/$file"; then
        echo "FAIL $name: the edit did not change rtl/$file"
        return
    fi
    WORK=$copy/work scripts/reset_states.sh --rtl "$copy/rtl" > "$copy/check.log" 2>&1
    local status=$?
    if [ "$status" -eq 1 ] && grep -q "^FAIL $expected:" "$copy/check.log"; then
        echo "PASS $name: rejected, $(grep -m1 "^FAIL $expected:" "$copy/check.log")"
        rejected=$((rejected + 1))
    else
        echo "FAIL $name: not rejected as expected (status $status, see $copy/check.log)"
    fi
}

# CASES
run_case head_valid output_queue.v 's/if (!rst_n)\n *head_valid <= 1.b0;\n *else if (fft_ready)/if (fft_ready)/' fft_valid
run_case queue_count ranging.v 's/count      <= 3.d0;/count      <= count;/' desc_ready

echo "reset bad cases: $([ "$rejected" -eq "$cases" ] && echo PASS || echo FAIL), $rejected of $cases rejected"
[ "$rejected" -eq "$cases" ]
