#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# An empty argument stays empty and fails, rather than fall back on the default.
DATABASE=${1-build/glasseye_chn_eco3/final.odb}
PLAN=${2-build/glasseye_chn_eco3/spare_plan.txt}
SCRATCH=${3:-build/spares_connected_output}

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
# The output of the first planned spare inverter drives a new net.
inverter=$(awk '$1 == "cell" && $3 ~ /_inv2_/ {print $3; exit}' "$PLAN")
if [ -z "$inverter" ]; then
    echo "spare bad cases: FAIL, $PLAN plans no spare inverter"
    exit 2
fi
cat > "$SCRATCH/connect_output.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set inst [$block findInst $::env(INVERTER)]
if {$inst eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    puts "ERROR: no $::env(INVERTER) with an output Y in $::env(DATABASE)"
    exit 2
}
[$inst findITerm Y] connect [odb::dbNet_create $block extra_net]
write_db $::env(COPY)
EOF
DATABASE=$DATABASE INVERTER=$inverter COPY=$SCRATCH/connected_output.odb \
    openroad -no_init -no_splash -exit "$SCRATCH/connect_output.tcl" > "$SCRATCH/connect_output.log" 2>&1 \
    && [ -s "$SCRATCH/connected_output.odb" ] \
    || { echo "spare bad cases: FAIL, the copy could not be made (see $SCRATCH/connect_output.log)"; exit 2; }

# RUN
DATABASE=$SCRATCH/connected_output.odb PLAN=$PLAN \
    openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$SCRATCH/check.log" 2>&1
status=$?
expected="open_outputs: $inverter/Y drives extra_net"
if [ "$status" -eq 1 ] && grep -q "^FAIL $expected\$" "$SCRATCH/check.log"; then
    echo "PASS connected_output: $inverter/Y connected and rejected"
    grep '^FAIL' "$SCRATCH/check.log" | sed 's/^/    /'
    rm -f "$SCRATCH/connected_output.odb"
    echo "spare bad cases: PASS, 1 of 1 rejected"
else
    echo "FAIL connected_output: status $status, no line 'FAIL $expected' (see $SCRATCH/check.log)"
    echo "spare bad cases: FAIL, 0 of 1 rejected"
    exit 1
fi
