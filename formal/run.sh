#!/usr/bin/env bash
set -u -o pipefail

FORMAL_DIR=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$FORMAL_DIR/.." && pwd)
OUT=${1:-$REPO/build/formal}
JOBS=${JOBS:-4}

# TOOLS
for tool in python3 yosys yosys-abc yosys-smtbmc yices-smt2 sby; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL missing tool: $tool"
        exit 2
    fi
done

mkdir -p "$OUT" || exit 2
OUT=$(cd "$OUT" && pwd)
SUMMARY=$OUT/summary.txt
: >"$SUMMARY"

# MUTANTS
export MUTANT_DIR=$OUT/mutants
rm -rf "$MUTANT_DIR"
if ! python3 "$FORMAL_DIR/mutate.py" --rtl "$REPO/rtl" --out "$MUTANT_DIR" >"$OUT/mutate.log" 2>&1; then
    cat "$OUT/mutate.log"
    echo "FAIL mutants not built"
    exit 2
fi
for source in nco sincos; do
    for mutant in "$MUTANT_DIR"/"$source"*_mutant.v; do
        diff -u "$REPO/rtl/$source.v" "$mutant" >"${mutant%.v}.diff"
    done
done

# RUNS
# Each row: sby file, task, kind, expected status, assertions allowed to fail.
# A bad input must fail at an output; the finding must fail at data outputs
# only, never at out_valid. Rows start in order, the longest first.
RUNS=(
    "sincos mixer_proof proof PASS -"
    "sincos proof proof PASS -"
    "nco proof proof PASS -"
    "nco any_reset proof PASS -"
    "nco cover cover PASS -"
    "sincos cover cover PASS -"
    "clock_gate proof model PASS -"
    "clock_gate ungated bad_input FAIL registers_agree"
    "sincos short_reset bad_input FAIL valid_agrees"
    "sincos mixer_short_reset bad_input FAIL valid_agrees|i_agrees|q_agrees|time_agrees"
    "nco seen bad_input FAIL valid_agrees|i_agrees|q_agrees|time_agrees|sin_agrees|cos_agrees|jump_agrees|locked_agrees"
    "sincos strict finding FAIL sin_agrees|cos_agrees|side_agrees"
)

# Every task runs in its own sby call with one job: sby left to share jobs
# between tasks hangs after a task's time-out instead of returning.
run_task() {
    exec timeout 15m sby -f -j 1 -d "$OUT/$1_$2" "$1.sby" "$2" >"$OUT/$1_$2.log" 2>&1
}

trap 'kill $(jobs -p) 2>/dev/null; exit 130' INT TERM

cd "$FORMAL_DIR" || exit 2
started=$(date +%s)
for row in "${RUNS[@]}"; do
    read -r file task _ <<<"$row"
    while [ "$(jobs -pr | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    echo "start ${file}_$task"
    run_task "$file" "$task" &
done
wait
elapsed=$(( $(date +%s) - started ))

# VERDICTS
failed=0
printf '%-26s %-10s %-8s %-7s %-14s %s\n' run kind expected status engine detail | tee -a "$SUMMARY"
for row in "${RUNS[@]}"; do
    read -r file task kind expected allowed <<<"$row"
    dir=$OUT/${file}_$task
    log=$dir/logfile.txt
    status=$(awk 'NR == 1 { print $1 }' "$dir/status" 2>/dev/null)
    status=${status:-NONE}
    engine=$(sed -n 's/^\(abc\|smtbmc\) \(.*\)$/\1 \2/p' "$dir/config.sby" 2>/dev/null | head -n 1)
    clock=$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/\1/p' "$log" 2>/dev/null)
    process=$(sed -n 's/.*Elapsed process time .*(\([0-9]*\))$/\1/p' "$log" 2>/dev/null)
    detail="${clock:-?} s, ${process:-?} s cpu"
    verdict=ok

    if [ "$status" != "$expected" ]; then
        verdict=unexpected
    elif [ "$expected" = FAIL ]; then
        labels=$(sed -n 's/.*failed assertion [^ ]*[.]\([A-Za-z_]*\) at .*/\1/p' "$log" | sort -u | tr '\n' ' ')
        step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$log" | head -n 1)
        trace=$(sed -n 's/.*counterexample trace: \(.*\)$/\1/p' "$log" | head -n 1)
        detail="$detail, step ${step:-?}, failed: ${labels:-none}, trace: ${trace#"$OUT"/}"
        [ -n "$labels" ] || verdict=unexpected
        [ -n "$trace" ] && [ -f "$trace" ] || verdict=unexpected
        for label in $labels; do
            [[ "$label" =~ ^($allowed)$ ]] || verdict=unexpected
        done
    elif [ "$kind" = cover ]; then
        reached=$(grep -c 'reached cover statement' "$log")
        detail="$detail, covers reached: $reached"
    elif grep -q 'summary: successful proof by k-induction' "$log"; then
        depth=$(sed -n 's/^depth //p' "$dir/config.sby")
        detail="$detail, k-induction at depth ${depth:-?}"
    elif grep -q 'summary: engine_0 (abc pdr) returned PASS' "$log"; then
        frame=$(sed -n 's/.*engine_0: *\([0-9]*\) : .*/\1/p' "$log" | tail -n 1)
        detail="$detail, pdr fixed point at frame ${frame:-?}"
    else
        verdict=unexpected
    fi

    [ "$verdict" = ok ] || failed=$((failed + 1))
    printf '%-26s %-10s %-8s %-7s %-14s %s%s\n' "${file}_$task" "$kind" "$expected" "$status" "${engine:-?}" "$detail" \
        "$([ "$verdict" = ok ] || echo '  <-- UNEXPECTED')" | tee -a "$SUMMARY"
done

echo "wall time ${elapsed} s, $JOBS tasks at once" | tee -a "$SUMMARY"
if [ "$failed" -ne 0 ]; then
    echo "FORMAL FAIL: $failed of ${#RUNS[@]} runs not as expected" | tee -a "$SUMMARY"
    exit 1
fi
echo "FORMAL PASS: ${#RUNS[@]} runs as expected" | tee -a "$SUMMARY"
