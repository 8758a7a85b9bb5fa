#!/usr/bin/env bash
# Usage: signoff_all.sh begin | one handoff | end
# SOURCE names the patched copy, BUILD the build of the stages up to the
# final database and SPARES the hand-off's build; SIGNOFF_ARGS are the
# sign-off's extra arguments and SIGNOFF_CORES its threads.
set -u -o pipefail
cd "$(dirname "$0")/.."

CORES=${SIGNOFF_CORES:-4}
LOGS=build/signoff_logs
NAMES="handoff"

stamp() {
    echo "$(( ($(date +%s) - $(cat "$LOGS/start")) / 60 )) min: $*" | tee -a "$LOGS/steps.txt"
}

# A --record run rewrites runs/signoff.csv when it ends: the rows of each
# configuration are counted before it starts and after it ends, so that a
# lost row, or a configuration recorded for the first time, fails.
rows() {
    cut -d, -f1 runs/signoff.csv | sort | uniq -c
}

case ${1:-} in
begin)
    rm -rf "$LOGS"
    mkdir -p "$LOGS"
    date +%s > "$LOGS/start"
    rows > "$LOGS/record_rows_before.txt"
    stamp "make signoff started"
    ;;

# ONE CONFIGURATION
# Its sign-off and the project's checks run side by side, the checks on one
# thread. Both always end with status 0 here; 'end' reads their status.
one)
    name=$2
    read -r -a extra <<< "${SIGNOFF_ARGS:-}"
    case $name in
    handoff)
        config=signoff/glasseye_chn.toml
        defines=(-D source="$SOURCE" -D build="$SPARES" -D base="$BUILD")
        checks=(env RTL_DIR="$SOURCE/rtl" UNTREED="$BUILD/place.odb" SPARE_PLAN="$SPARES/spare_plan.txt" scripts/checks.sh "$SPARES") ;;
    *)
        echo "signoff_all.sh: no configuration $name"
        exit 2 ;;
    esac
    out=$(basename "$config" .toml)
    stamp "$name: sign-off and checks started"
    (
        "${checks[@]}" > "$LOGS/checks_$name.log" 2>&1
        echo $? > "$LOGS/checks_$name.status"
        stamp "$name: checks ended, status $(cat "$LOGS/checks_$name.status")"
    ) &
    signoff run "$config" -j "$CORES" "${defines[@]}" "${extra[@]}" --out "build/signoff/$out" \
        > "$LOGS/signoff_$name.log" 2>&1
    echo $? > "$LOGS/signoff_$name.status"
    stamp "$name: sign-off ended, status $(cat "$LOGS/signoff_$name.status")"
    wait
    ;;

# VERDICTS
end)
    rows > "$LOGS/record_rows_after.txt"
    failed=0
    for name in $NAMES; do
        if [ -f "$LOGS/signoff_$name.status" ]; then
            echo "$name: $(tail -n 1 "$LOGS/signoff_$name.log")"
        else
            echo "$name: no sign-off ran"
        fi
        [ "$(cat "$LOGS/signoff_$name.status" 2>/dev/null)" = 0 ] || failed=1
        echo "$name: $(tail -n 1 "$LOGS/checks_$name.log" 2>/dev/null)"
        [ "$(cat "$LOGS/checks_$name.status" 2>/dev/null)" = 0 ] || failed=1
    done
    if ! cmp -s "$LOGS/record_rows_before.txt" "$LOGS/record_rows_after.txt"; then
        echo "runs/signoff.csv: the rows of each configuration changed in number:"
        diff "$LOGS/record_rows_before.txt" "$LOGS/record_rows_after.txt"
        failed=1
    fi
    stamp "make signoff ended"
    cat "$LOGS/steps.txt"
    exit $failed
    ;;

*)
    echo "Usage: signoff_all.sh begin | one handoff | end"
    exit 2 ;;
esac
