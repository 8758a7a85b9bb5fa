#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# An empty argument stays empty and fails, rather than fall back on the default.
DATABASE=${1-build/glasseye_chn_eco3/final.odb}
PLAN=${2-build/glasseye_chn_eco3/spare_plan.txt}
SCRATCH=${3:-build/spares_missing_cluster}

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
# The cluster that serves the most cells loses every spare and tie cell; its
# tie nets stay behind without pins. Some of the cells that it served then lie
# over the bound from every other cluster.
cluster=$(awk '$1 == "cluster" {print $5, $2}' "$PLAN" | sort -n | tail -n 1 | cut -d' ' -f2)
if [ -z "$cluster" ]; then
    echo "spare bad cases: FAIL, $PLAN plans no cluster"
    exit 2
fi
cat > "$SCRATCH/remove_cluster.tcl" <<'EOF'
source eco_flow/spare_recipe.tcl
read_db $::env(DATABASE)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $spare_prefix$::env(CLUSTER)_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {!$removed} {
    puts "ERROR: no cell of $::env(CLUSTER) in $::env(DATABASE)"
    exit 2
}
puts "removed $removed cells of $::env(CLUSTER)"
write_db $::env(COPY)
EOF
DATABASE=$DATABASE CLUSTER=$cluster COPY=$SCRATCH/missing_cluster.odb \
    openroad -no_init -no_splash -exit "$SCRATCH/remove_cluster.tcl" > "$SCRATCH/remove_cluster.log" 2>&1 \
    && [ -s "$SCRATCH/missing_cluster.odb" ] \
    || { echo "spare bad cases: FAIL, the copy could not be made (see $SCRATCH/remove_cluster.log)"; exit 2; }

# RUN
DATABASE=$SCRATCH/missing_cluster.odb PLAN=$PLAN \
    openroad -no_init -no_splash -exit scripts/check_spares.tcl > "$SCRATCH/check.log" 2>&1
status=$?
missing=""
for expected in "planned_cells: .*_${cluster}_" "cluster_contents: $cluster lacks" "spare_distance:"; do
    grep -q "^FAIL $expected" "$SCRATCH/check.log" || missing+=" '$expected'"
done
if [ "$status" -eq 1 ] && [ -z "$missing" ]; then
    echo "PASS missing_cluster: $cluster removed and rejected"
    grep '^FAIL' "$SCRATCH/check.log" | cut -d: -f1 | sort | uniq -c | sed 's/^/    /'
    rm -f "$SCRATCH/missing_cluster.odb"
    echo "spare bad cases: PASS, 1 of 1 rejected"
else
    echo "FAIL missing_cluster: status $status, no FAIL line for$missing (see $SCRATCH/check.log)"
    echo "spare bad cases: FAIL, 0 of 1 rejected"
    exit 1
fi
