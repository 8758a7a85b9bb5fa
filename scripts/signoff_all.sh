#!/usr/bin/env bash
# Usage: signoff_all.sh BUILD ECO1 ECO2 [SIGNOFF_ARGS...]
set -u -o pipefail
cd "$(dirname "$0")/.."

BUILD=$1 ECO1=$2 ECO2=$3
shift 3
CORES=${SIGNOFF_CORES:-4}
LOGS=build/signoff_logs
rm -rf "$LOGS"
mkdir -p "$LOGS"
start=$(date +%s)

stamp() {
    echo "$(( ($(date +%s) - start) / 60 )) min: $*" | tee -a "$LOGS/steps.txt"
}

# PROJECT CHECKS
# The three builds are checked side by side, each in a folder of its own.
checks() {
    local name=$1
    shift
    stamp "checks $name started"
    env "$@" > "$LOGS/checks_$name.log" 2>&1
    echo $? > "$LOGS/checks_$name.status"
    stamp "checks $name ended, status $(cat "$LOGS/checks_$name.status")"
}
checks release scripts/checks.sh "$BUILD" &
checks eco1 RTL_DIR="$ECO1/src/rtl" UNTREED="$BUILD/place.odb" RELEASE="$BUILD" scripts/checks.sh "$ECO1" &
checks eco2 RTL_DIR="$ECO1/src/rtl" UNTREED="$BUILD/place.odb" RELEASE="$ECO1" GATE_PATCH=0 scripts/checks.sh "$ECO2" &

# SIGN-OFF
# The three configurations are judged side by side, each at SIGNOFF_CORES
# threads in its own folder, beside the checks (one thread each): three runs
# at 4 threads and three checks fill 15 cores. A run with --record rewrites
# runs/signoff.csv when it ends; the runs end minutes apart, and the rows of
# each configuration are counted before and after, so that a row lost to two
# runs writing at once fails the target.
signoff_one() {
    local name=$1 config=$2
    shift 2
    stamp "signoff $name started"
    signoff run "$config" -j "$CORES" "$@" --out "build/signoff/$name" > "$LOGS/signoff_$name.log" 2>&1
    echo $? > "$LOGS/signoff_$name.status"
    stamp "signoff $name ended, status $(cat "$LOGS/signoff_$name.status")"
}
rows() {
    cut -d, -f1 runs/signoff.csv | sort | uniq -c
}
rows > "$LOGS/record_rows_before.txt"
signoff_one "$(basename "$BUILD")" signoff/glasseye_chn.toml -D build="$BUILD" "$@" &
signoff_one "$(basename "$ECO1")" signoff/glasseye_chn_eco1.toml -D build="$ECO1" -D release="$BUILD" "$@" &
signoff_one "$(basename "$ECO2")" signoff/glasseye_chn_eco2.toml -D build="$ECO2" -D eco1="$ECO1" "$@" &
wait
rows > "$LOGS/record_rows_after.txt"

# VERDICTS
failed=0
for name in "$(basename "$BUILD")" "$(basename "$ECO1")" "$(basename "$ECO2")"; do
    tail -n 1 "$LOGS/signoff_$name.log"
    [ "$(cat "$LOGS/signoff_$name.status")" = 0 ] || failed=1
done
if ! cmp -s "$LOGS/record_rows_before.txt" "$LOGS/record_rows_after.txt"; then
    echo "runs/signoff.csv: the rows of each configuration changed in number:"
    diff "$LOGS/record_rows_before.txt" "$LOGS/record_rows_after.txt"
    failed=1
fi
for name in release eco1 eco2; do
    echo "$name: $(tail -n 1 "$LOGS/checks_$name.log")"
    [ "$(cat "$LOGS/checks_$name.status" 2>/dev/null)" = 0 ] || failed=1
done
cat "$LOGS/steps.txt"
exit $failed
