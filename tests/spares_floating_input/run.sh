#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# An empty argument stays empty and fails, rather than fall back on the default.
DATABASE=${1-build/glasseye_chn_eco3/final.odb}
PLAN=${2-build/glasseye_chn_eco3/spare_plan.txt}
SCRATCH=${3:-build/spares_floating_input}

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
# The clock pin of the first planned spare scan flop leaves its tie net.
flop=$(awk '$1 == "cell" && $3 ~ /_sdff_/ {print $3; exit}' "$PLAN")
if [ -z "$flop" ]; then
    echo "spare bad cases: FAIL, $PLAN plans no spare scan flop"
    exit 2
fi
cat > "$SCRATCH/float_input.tcl" <<'EOF'
read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst $::env(FLOP)]
if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    puts "ERROR: $::env(FLOP) has no tied CLK in $::env(DATABASE)"
    exit 2
}
[$inst findITerm CLK] disconnect
write_db $::env(COPY)
EOF
DATABASE=$DATABASE FLOP=$flop COPY=$SCRATCH/floating_input.odb \
    openroad -no_init -no_splash -exit "$SCRATCH/float_input.tcl" > "$SCRATCH/float_input.log" 2>&1 \
    && [ -s "$SCRATCH/floating_input.odb" ] \
    || { echo "spare bad cases: FAIL, the copy could not be made (see $SCRATCH/float_input.log)"; exit 2; }

# RUN
DATABASE=$SCRATCH/floating_input.odb PLAN=$PLAN \
    openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$SCRATCH/check.log" 2>&1
status=$?
expected="tie_inputs: $flop/CLK is on no net"
if [ "$status" -eq 1 ] && grep -q "^FAIL $expected\$" "$SCRATCH/check.log"; then
    echo "PASS floating_input: $flop/CLK left floating and rejected"
    grep '^FAIL' "$SCRATCH/check.log" | sed 's/^/    /'
    rm -f "$SCRATCH/floating_input.odb"
    echo "spare bad cases: PASS, 1 of 1 rejected"
else
    echo "FAIL floating_input: status $status, no line 'FAIL $expected' (see $SCRATCH/check.log)"
    echo "spare bad cases: FAIL, 0 of 1 rejected"
    exit 1
fi
