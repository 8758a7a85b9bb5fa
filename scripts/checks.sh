#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=${1:-build/glasseye_chn}
# An ECO's build has no RTL or placement of its own: it names its patched
# RTL, and the release's database before the clock tree for the rejected case.
RTL_DIR=${RTL_DIR:-rtl}
UNTREED=${UNTREED:-$BUILD/place.odb}
# RELEASE names the build that an ECO started from (make signoff sets it);
# the ECO's views are then compared with that build's, and for an ECO with a
# gate patch (GATE_PATCH=1) the patch's self-check runs with its rejected
# cases. Scratch folders lie under the build's own checks folder, so that
# several builds can be checked side by side.
RELEASE=${RELEASE:-}
GATE_PATCH=${GATE_PATCH:-1}
LOGS=$BUILD/checks
rm -rf "$LOGS"
mkdir -p "$LOGS"
passed=0
failed=0

# run NAME STATUS EXPECT COMMAND...
# The command must end with STATUS, and print 'FAIL RULE:' for each rule that
# the file EXPECT lists (none when EXPECT is -).
run() {
    local name=$1 expected=$2 expect=$3 log=$LOGS/$1.log status missing=0 rule
    shift 3
    echo "=== $name"
    timeout 60m "$@" >"$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|ERROR|SKIP)' "$log" | head -30
    tail -n 1 "$log"
    if [ "$expect" != - ]; then
        while read -r rule; do
            [ -z "$rule" ] && continue
            grep -q "^FAIL $rule:" "$log" || { echo "expected a failure of $rule"; missing=1; }
        done <"$expect"
    fi
    if [ "$status" -eq "$expected" ] && [ "$missing" -eq 0 ]; then
        echo "--- $name: passed"
        passed=$((passed + 1))
    else
        echo "--- $name: FAILED (status $status, expected $expected)"
        failed=$((failed + 1))
    fi
}

for file in "$BUILD/final.odb" "$BUILD/final.v" "$BUILD/final.spef" "$BUILD/scan_chains.txt" "$BUILD/orfs.env"; do
    [ -s "$file" ] || { echo "ERROR: missing $file"; echo "checks: 0 passed, 1 failed"; exit 2; }
done
source "$BUILD/orfs.env"

# SCAN SHIFT
WORK=$LOGS/scan_shift run scan_shift 0 - scripts/scan_shift.sh "$BUILD/final.v" "$BUILD/scan_chains.txt"
run scan_shift_rejects 0 - tests/scan_broken_chains/run.sh "$BUILD/final.v" "$BUILD/scan_chains.txt" "$LOGS/scan_broken_chains"
run scan_shift_rejects_foreign_flop 0 - tests/spares_foreign_scan_flop/run.sh "$BUILD/final.v" "$BUILD/scan_chains.txt" "$LOGS/spares_foreign_scan_flop"

# RESET STATES
WORK=$LOGS/reset_states run reset_states 0 - scripts/reset_states.sh --rtl "$RTL_DIR"
run reset_states_rejects 0 - tests/reset_unreset_flops/run.sh "$LOGS/reset_unreset_flops"

# CLOCK TREE
DATABASE=$BUILD/final.odb SPEF=$BUILD/final.spef run clock_tree 0 - openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl
echo clk_insertion >"$LOGS/clock_tree_rejects.expect"
DATABASE=$UNTREED run clock_tree_rejects 1 "$LOGS/clock_tree_rejects.expect" openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl
SPEF=$BUILD/final.spef run clock_tree_rejects_foreign_flop 0 - tests/spares_foreign_flop/run.sh "$BUILD/final.odb" "$LOGS/spares_foreign_flop_clock_tree" clock_tree
run constraints_unclocked_flop 0 - tests/unclocked_register/run.sh "$BUILD" "$LOGS/unclocked_register"

# FLOORPLAN, PINS, SLVT AND CHAINS
DATABASE=$BUILD/final.odb SETTINGS=flow/config.mk run floorplan 0 - openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
for expect in tests/cases/*.expect; do
    case=${expect%.expect}
    DATABASE=$case.def SETTINGS=$case.mk run "floorplan_rejects_$(basename "$case")" 1 "$expect" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
done
SETTINGS=flow/config.mk run floorplan_rejects_foreign_flop 0 - tests/spares_foreign_flop/run.sh "$BUILD/final.odb" "$LOGS/spares_foreign_flop_floorplan" floorplan

# SPARE CELLS
# Only a build with spares names their plan in SPARE_PLAN. Once it is named,
# even empty, a missing plan fails the check and each of its bad cases.
if [ -n "${SPARE_PLAN+set}" ]; then
    DATABASE=$BUILD/final.odb PLAN=$SPARE_PLAN run spares 0 - openroad -no_init -no_splash -exit scripts/check_spares.tcl
    for case in missing_cluster floating_input connected_output crossed_tie bad_plan; do
        run "spares_rejects_$case" 0 - "tests/spares_$case/run.sh" "$BUILD/final.odb" "$SPARE_PLAN" "$LOGS/spares_$case"
    done
fi

# TWO ABUTTED COPIES
export NETLIST=$BUILD/final.v SPEF=$BUILD/final.spef ORFS_ENV=$BUILD/orfs.env
REPORTS=$LOGS/flat_pair run flat_pair 0 - sta -no_init -no_splash -exit scripts/flat_pair.tcl
for settings in tests/flat_pair_*/settings.tcl; do
    case=$(dirname "$settings")
    REPORTS=$LOGS/$(basename "$case") SETTINGS=$settings run "$(basename "$case")" 1 "$case/expect" \
        sta -no_init -no_splash -exit scripts/flat_pair.tcl
done

# LIBERTY MODELS AGAINST THE FLAT NETLIST
for corner in SS TT FF; do
    CORNER=$corner REPORTS=$LOGS/compare_views run "compare_views_$corner" 0 - sta -no_init -no_splash -exit scripts/compare_views.tcl
done
for settings in tests/compare_views_*/settings.tcl; do
    case=$(dirname "$settings")
    CORNER=SS REPORTS=$LOGS/$(basename "$case") SETTINGS=$settings run "$(basename "$case")" 1 "$case/expect" \
        sta -no_init -no_splash -exit scripts/compare_views.tcl
done

# ECO PATCH
# The patch's own proof runs each time make writes it; here the self-check
# must reject each of the bad patches that tests/eco_cones plants.
# The ECO's views must swap for the release's: the same LEF and pin map, and
# Liberty models that differ only in their numbers, each within 5 ps.
if [ -n "$RELEASE" ]; then
    if [ "$GATE_PATCH" = 1 ]; then
        run eco_cones_rejects 0 - tests/eco_cones/run.sh "$LOGS/eco_cones" "$BUILD" "$RELEASE"
    else
        echo "=== eco_cones_rejects: not run, since this ECO has no gate patch (GATE_PATCH=0)"
    fi
    run views_lef_equal 0 - cmp "$RELEASE/views/glasseye_chn.lef" "$BUILD/views/glasseye_chn.lef"
    run views_pins_equal 0 - cmp "$RELEASE/views/glasseye_chn_pins.csv" "$BUILD/views/glasseye_chn_pins.csv"
    run views_liberty 0 - python3 scripts/compare_liberty.py "$RELEASE/views" "$BUILD/views"
    run views_liberty_rejects 0 - tests/compare_liberty/run.sh "$LOGS/compare_liberty"
fi

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
