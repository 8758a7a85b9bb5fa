#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

# run.sh [DATABASE [SCRATCH [CHECKS]]]
# CHECKS is floorplan, clock_tree or both (the default). The clock tree check
# reads SPEF from the environment when it is set, as scripts/checks.sh does.
# An empty argument stays empty and fails, rather than fall back on the default.
DATABASE=${1-build/glasseye_chn/final.odb}
SCRATCH=${2:-build/spares_foreign_flop}
CHECKS=${3:-floorplan clock_tree}
SETTINGS=${SETTINGS:-flow/config.mk}

if [ ! -s "$DATABASE" ]; then
    echo "FAIL missing $DATABASE"
    echo "foreign flop cases: FAIL, nothing to add to"
    exit 2
fi
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"

# COPY WITH FOREIGN FLOPS
# A scan flop and a plain flop, not named as spares, with every input on the
# net of a new tie cell: on no chain and reached by no clock, as a spare is.
cat > "$SCRATCH/add_flops.tcl" <<'EOF'
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set net [odb::dbNet_create $block extra_tie_net]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] extra_tie]
[$tie findITerm L] connect $net
foreach {name master} {extra_flop SDFHx2_ASAP7_75t_L extra_plain_flop DFFHQNx1_ASAP7_75t_L} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm connect $net
        }
    }
}
foreach inst [list $tie [$block findInst extra_flop] [$block findInst extra_plain_flop]] {
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
write_db $::env(COPY)
EOF
DATABASE=$DATABASE COPY=$SCRATCH/foreign_flop.odb \
    openroad -no_init -no_splash -exit "$SCRATCH/add_flops.tcl" > "$SCRATCH/add_flops.log" 2>&1 \
    && [ -s "$SCRATCH/foreign_flop.odb" ] \
    || { echo "foreign flop cases: FAIL, the copy could not be made (see $SCRATCH/add_flops.log)"; exit 2; }

# RUNS
rejected=0
cases=0

# judge NAME RULES EXPECTED_PATTERN...
# The check must end with status 1, and its FAIL lines of RULES must be the
# expected ones and no others, so that a spare reported beside them fails too.
judge() {
    local name=$1 rules=$2 log=$SCRATCH/$1.log pattern missing=""
    shift 2
    cases=$((cases + 1))
    for pattern in "$@"; do
        grep -Eq "^FAIL $pattern\$" "$log" || missing+=" '$pattern'"
    done
    local found
    found=$(grep -Ec "^FAIL ($rules):" "$log")
    if [ "$status" -eq 1 ] && [ -z "$missing" ] && [ "$found" -eq $# ]; then
        echo "PASS $name: rejected"
        grep -E "^FAIL ($rules):" "$log" | sed 's/^/    /'
        rejected=$((rejected + 1))
    else
        echo "FAIL $name: status $status, $found FAIL lines of $rules for $# expected, none for$missing (see $log)"
    fi
}

for check in $CHECKS; do
    case $check in
        floorplan)
            DATABASE=$SCRATCH/foreign_flop.odb SETTINGS=$SETTINGS \
                openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$SCRATCH/floorplan.log" 2>&1
            status=$?
            judge floorplan "scan_flops|scan_chains" \
                "scan_flops: 1 DFFHQNx1_ASAP7_75t_L left" \
                "scan_chains: scan flops on no chain: 1 of [0-9]+, such as extra_flop"
            ;;
        clock_tree)
            DATABASE=$SCRATCH/foreign_flop.odb \
                openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > "$SCRATCH/clock_tree.log" 2>&1
            status=$?
            judge clock_tree "clock_pins" \
                "clock_pins: extra_flop/CLK is reached by no clock" \
                "clock_pins: extra_plain_flop/CLK is reached by no clock"
            ;;
        *)
            echo "FAIL $check: no such check"
            cases=$((cases + 1))
            ;;
    esac
done

if [ "$cases" -gt 0 ] && [ "$rejected" -eq "$cases" ]; then
    rm -f "$SCRATCH/foreign_flop.odb"
    echo "foreign flop cases: PASS, $rejected of $cases rejected"
else
    echo "foreign flop cases: FAIL, $rejected of $cases rejected"
    exit 1
fi
