#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# An empty argument stays empty and fails, rather than fall back on the default.
NETLIST=${1-${NETLIST:-build/glasseye_chn/final.v}}
CHAINS=${2-${CHAINS:-build/glasseye_chn/scan_chains.txt}}
SCRATCH=${3:-build/spares_foreign_scan_flop}

for file in "$NETLIST" "$CHAINS"; do
    if [ ! -s "$file" ]; then
        echo "FAIL missing $file"
        echo "foreign scan flop case: FAIL, nothing to add to"
        exit 2
    fi
done
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"

if [[ $NETLIST == *.odb ]]; then
    echo "read_db $NETLIST; write_verilog $SCRATCH/database.v" > "$SCRATCH/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$SCRATCH/write_netlist.tcl" > "$SCRATCH/write_netlist.log" 2>&1 && [ -s "$SCRATCH/database.v" ] \
        || { echo "foreign scan flop case: FAIL, no netlist from $NETLIST"; exit 2; }
    NETLIST=$SCRATCH/database.v
fi

# COPY WITH A FOREIGN SCAN FLOP
# A scan flop not named as a spare, its inputs tied low as a spare's are,
# goes in before the end of the top module; the chain file stays as it is.
awk '!done && /^endmodule/ {
         print " SDFHx2_ASAP7_75t_L extra_flop (.CLK(1'"'"'b0),"
         print "    .D(1'"'"'b0),"
         print "    .QN(),"
         print "    .SE(1'"'"'b0),"
         print "    .SI(1'"'"'b0));"
         done = 1
     }
     {print}' "$NETLIST" > "$SCRATCH/foreign_scan_flop.v"
if ! grep -q '^ SDFHx2_ASAP7_75t_L extra_flop ' "$SCRATCH/foreign_scan_flop.v"; then
    echo "foreign scan flop case: FAIL, $NETLIST has no endmodule"
    exit 2
fi

# RUN
# The check stops at its netlist rules, before the simulation.
WORK=$SCRATCH/work scripts/scan_shift.sh "$SCRATCH/foreign_scan_flop.v" "$CHAINS" > "$SCRATCH/check.log" 2>&1
status=$?
expected="FAIL chains: 1 scan flops are on no chain, such as extra_flop"
if [ "$status" -eq 1 ] && grep -q "^$expected\$" "$SCRATCH/check.log" && [ "$(grep -c '^FAIL' "$SCRATCH/check.log")" -eq 1 ]; then
    echo "PASS foreign_scan_flop: rejected"
    grep '^FAIL' "$SCRATCH/check.log" | sed 's/^/    /'
    echo "foreign scan flop case: PASS, 1 of 1 rejected"
else
    echo "FAIL foreign_scan_flop: status $status, no line '$expected' alone (see $SCRATCH/check.log)"
    echo "foreign scan flop case: FAIL, 0 of 1 rejected"
    exit 1
fi
