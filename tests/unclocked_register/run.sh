#!/usr/bin/env bash
# Usage: run.sh BUILD OUT
# The flow's constraint read (flow/read_constraints.tcl) allows unclocked
# register pins on spare cells only: on a build with spares it must pass as
# it is, and fail once a flop that is not a spare has its clock tied.
set -u -o pipefail
cd "$(dirname "$0")/../.."
BUILD=$1 OUT=$2
rm -rf "$OUT"
mkdir -p "$OUT/reports"
[ -s "$BUILD/final.odb" ] && [ -s "$BUILD/orfs.env" ] || { echo "ERROR: no final.odb or orfs.env in $BUILD"; exit 2; }
source "$BUILD/orfs.env"
export BUILD_DIR=$OUT DATABASE=$BUILD/final.odb SDC_FILE=flow/constraints/flow.sdc NUM_CORES=1
export DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
status=0

FOREIGN_FLOP=0 timeout 10m openroad -no_init -no_splash -exit tests/unclocked_register/read.tcl > "$OUT/spares.log" 2>&1
if [ $? -eq 0 ] && grep -q "FLW-0012" "$OUT/spares.log"; then
    echo "PASS spares: the spares' tied clock pins are allowed"
else
    echo "FAIL spares: the constraint read failed on $BUILD (see $OUT/spares.log)"
    status=1
fi

FOREIGN_FLOP=1 timeout 10m openroad -no_init -no_splash -exit tests/unclocked_register/read.tcl > "$OUT/foreign.log" 2>&1
if [ $? -ne 0 ] && grep -q "FLW-0011" "$OUT/foreign.log" && grep -q "extra_flop/CLK" "$OUT/reports/check_setup.rpt"; then
    echo "PASS foreign: the read rejects extra_flop/CLK, which no clock reaches"
else
    echo "FAIL foreign: the read did not reject a flop that is not a spare (see $OUT/foreign.log)"
    status=1
fi
exit $status
