#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/../.."

NETLIST=${1:-${NETLIST:-build/glasseye_chn/final.v}}
CHAINS=${2:-${CHAINS:-build/glasseye_chn/scan_chains.txt}}
SCRATCH=${3:-build/scan_broken_chains}

for file in "$NETLIST" "$CHAINS"; do
    if [ ! -s "$file" ]; then
        echo "FAIL missing $file"
        echo "scan bad cases: FAIL, nothing to break"
        exit 2
    fi
done
rm -rf "$SCRATCH"
mkdir -p "$SCRATCH"

if [[ $NETLIST == *.odb ]]; then
    echo "read_db $NETLIST; write_verilog $SCRATCH/database.v" > "$SCRATCH/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$SCRATCH/write_netlist.tcl" > "$SCRATCH/write_netlist.log" 2>&1 && [ -s "$SCRATCH/database.v" ] \
        || { echo "scan bad cases: FAIL, no netlist from $NETLIST"; exit 2; }
    NETLIST=$SCRATCH/database.v
fi

# BROKEN COPIES
# swapped_si: two flops of chain 3 take each other's scan input.
# cut_si: a flop of chain 5 loses its scan input net.
# moved_flop: the last flop of chain 2 is listed at the head of chain 3, lengths adjusted.
# wrong_header: chain 6 claims one flop more than it lists.
python3 - "$NETLIST" "$CHAINS" "$SCRATCH" <<'EOF' || { echo "scan bad cases: FAIL, the copies could not be made"; exit 2; }
import re
import sys

netlist_path, chains_path, scratch = sys.argv[1:]
netlist = open(netlist_path).read()
lines = open(chains_path).read().splitlines()

chains = {}
for line in lines[1:]:
    if line.startswith("chain "):
        current = int(line.split()[1])
        chains[current] = []
    elif line.strip():
        chains[current].append(line.strip())

def block(flop):
    name = re.sub(r"\\(.)", r"\1", flop)
    found = re.search(r"^\s*SDFH\w*\s+\\?" + re.escape(name) + r"(?=[\s(])\s*\(.*?\);", netlist, re.M | re.S)
    if not found:
        sys.exit(f"no instance {name} in the netlist")
    return found

def scan_input(found):
    return re.search(r"\.SI\(([^()]*)\)", found.group(0))

# swapped_si
first, second = block(chains[3][100]), block(chains[3][600])
first_net, second_net = scan_input(first).group(1), scan_input(second).group(1)
edits = sorted([(first, second_net), (second, first_net)], key=lambda edit: edit[0].start())
text = netlist
for found, net in reversed(edits):
    replaced = re.sub(r"\.SI\([^()]*\)", lambda _: ".SI(" + net + ")", found.group(0))
    text = text[:found.start()] + replaced + text[found.end():]
open(scratch + "/swapped_si.v", "w").write(text)

# cut_si
found = block(chains[5][500])
replaced = found.group(0).replace(scan_input(found).group(0), ".SI()")
open(scratch + "/cut_si.v", "w").write(netlist[:found.start()] + replaced + netlist[found.end():])

# moved_flop and wrong_header
def write_chains(path, chain_lists, lengths):
    with open(path, "w") as out:
        out.write(lines[0] + "\n")
        for chain in sorted(chain_lists):
            clock = "clk" if chain < 8 else "cfg_clk"
            out.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {clock} {lengths[chain]}\n")
            out.writelines(flop + "\n" for flop in chain_lists[chain])

moved = {chain: list(flops) for chain, flops in chains.items()}
moved[3].insert(0, moved[2].pop())
write_chains(scratch + "/moved_flop.txt", moved, {chain: len(flops) for chain, flops in moved.items()})
lengths = {chain: len(flops) for chain, flops in chains.items()}
lengths[6] += 1
write_chains(scratch + "/wrong_header.txt", chains, lengths)
EOF

# RUNS
rejected=0
cases=0

# run_case NAME NETLIST CHAIN_FILE EXPECTED_FAIL...
run_case() {
    local name=$1 netlist=$2 chains=$3
    shift 3
    cases=$((cases + 1))
    WORK=$SCRATCH/$name scripts/scan_shift.sh "$netlist" "$chains" > "$SCRATCH/$name.log" 2>&1
    local status=$? missing=""
    for expected in "$@"; do
        grep -q "^FAIL $expected" "$SCRATCH/$name.log" || missing+=" $expected"
    done
    if [ "$status" -eq 1 ] && [ -z "$missing" ]; then
        echo "PASS $name: rejected"
        grep '^FAIL' "$SCRATCH/$name.log" | sed 's/^/    /'
        rejected=$((rejected + 1))
    else
        echo "FAIL $name: status $status, no FAIL line for$missing (see $SCRATCH/$name.log)"
    fi
}

run_case swapped_si "$SCRATCH/swapped_si.v" "$CHAINS" "chain 3:"
run_case cut_si "$SCRATCH/cut_si.v" "$CHAINS" "chain 5:"
run_case moved_flop "$NETLIST" "$SCRATCH/moved_flop.txt" "chain 2:" "chain 3:"
run_case wrong_header "$NETLIST" "$SCRATCH/wrong_header.txt" "chain 6: the header"

echo "scan bad cases: $([ "$rejected" -eq "$cases" ] && echo PASS || echo FAIL), $rejected of $cases rejected"
[ "$rejected" -eq "$cases" ]
