#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# An empty argument stays empty and fails, rather than fall back on the default.
DATABASE=${1-build/glasseye_chn_eco3/final.odb}
PLAN=${2-build/glasseye_chn_eco3/spare_plan.txt}
SCRATCH=${3:-build/spares_crossed_tie}

for file in "$DATABASE" "$PLAN"; do
    if [ ! -s "$file" ]; then
        echo "FAIL missing $file"
        echo "spare bad cases: FAIL, nothing to break"
        exit 2
    fi
done
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"

# BROKEN COPY
# Input A of the first planned spare NAND moves to a tie net of another
# cluster, the first net that the plan lists outside its own.
gate=$(awk '$1 == "cell" && $3 ~ /_nand2_/ {print $3; exit}' "$PLAN")
cluster=$(awk -v gate="$gate" '$1 == "cell" && $3 == gate {print $2}' "$PLAN")
net=$(awk -v own="_${cluster}_" '$1 == "net" && index($2, own) == 0 {print $2; exit}' "$PLAN")
if [ -z "$gate" ] || [ -z "$net" ]; then
    echo "spare bad cases: FAIL, $PLAN plans no spare NAND or no second cluster"
    exit 2
fi
cat > "$SCRATCH/cross_tie.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set inst [$block findInst $::env(GATE)]
set net [$block findNet $::env(NET)]
if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || $net eq "NULL"} {
    puts "ERROR: no $::env(GATE) with an input A or no net $::env(NET) in $::env(DATABASE)"
    exit 2
}
[$inst findITerm A] connect $net
write_db $::env(COPY)
EOF
DATABASE=$DATABASE GATE=$gate NET=$net COPY=$SCRATCH/crossed_tie.odb \
    openroad -no_init -no_splash -exit "$SCRATCH/cross_tie.tcl" > "$SCRATCH/cross_tie.log" 2>&1 \
    && [ -s "$SCRATCH/crossed_tie.odb" ] \
    || { echo "spare bad cases: FAIL, the copy could not be made (see $SCRATCH/cross_tie.log)"; exit 2; }

# RUN
DATABASE=$SCRATCH/crossed_tie.odb PLAN=$PLAN \
    openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$SCRATCH/check.log" 2>&1
status=$?
missing=""
for expected in "tie_inputs: $gate/A is on $net, driven by" "tie_inputs: $net of .* reaches $gate/A\$"; do
    grep -q "^FAIL $expected" "$SCRATCH/check.log" || missing+=" '$expected'"
done
if [ "$status" -eq 1 ] && [ -z "$missing" ]; then
    echo "PASS crossed_tie: $gate/A moved to $net and rejected"
    grep '^FAIL' "$SCRATCH/check.log" | sed 's/^/    /'
    rm -f "$SCRATCH/crossed_tie.odb"
    echo "spare bad cases: PASS, 1 of 1 rejected"
else
    echo "FAIL crossed_tie: status $status, no FAIL line for$missing (see $SCRATCH/check.log)"
    echo "spare bad cases: FAIL, 0 of 1 rejected"
    exit 1
fi
