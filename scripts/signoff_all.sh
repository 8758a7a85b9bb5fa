#!/usr/bin/env bash
# Usage: signoff_all.sh begin | one release|eco1|eco2|eco3 | end
# BUILD, ECO1, ECO2 and ECO3 name the four builds, SIGNOFF_ARGS the
# sign-off's extra arguments and SIGNOFF_CORES its threads.
set -u -o pipefail
cd "$(dirname "$0")/.."

CORES=${SIGNOFF_CORES:-4}
LOGS=build/signoff_logs
NAMES="release eco1 eco2 eco3"

stamp() {
    echo "$(( ($(date +%s) - $(cat "$LOGS/start")) / 60 )) min: $*" | tee -a "$LOGS/steps.txt"
}

# A --record run rewrites runs/signoff.csv when it ends, and the four runs
# end minutes apart: the rows of each configuration are counted before the
# first starts and after the last ends, so that a row lost to two runs
# writing at once, or a configuration recorded for the first time, fails.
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
    release)
        config=signoff/glasseye_chn.toml
        defines=(-D build="$BUILD")
        checks=(scripts/checks.sh "$BUILD") ;;
    eco1)
        config=signoff/glasseye_chn_eco1.toml
        defines=(-D build="$ECO1" -D release="$BUILD")
        checks=(env RTL_DIR="$ECO1/src/rtl" UNTREED="$BUILD/place.odb" RELEASE="$BUILD" scripts/checks.sh "$ECO1") ;;
    eco2)
        config=signoff/glasseye_chn_eco2.toml
        defines=(-D build="$ECO2" -D eco1="$ECO1")
        checks=(env RTL_DIR="$ECO1/src/rtl" UNTREED="$BUILD/place.odb" RELEASE="$ECO1" GATE_PATCH=0 scripts/checks.sh "$ECO2") ;;
    eco3)
        config=signoff/glasseye_chn_eco3.toml
        defines=(-D build="$ECO3" -D eco1="$ECO1" -D eco2="$ECO2")
        checks=(env RTL_DIR="$ECO1/src/rtl" UNTREED="$BUILD/place.odb" RELEASE="$ECO2" GATE_PATCH=0 \
                SPARE_PLAN="$ECO3/spare_plan.txt" scripts/checks.sh "$ECO3") ;;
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
    echo "Usage: signoff_all.sh begin | one release|eco1|eco2|eco3 | end"
    exit 2 ;;
esac
