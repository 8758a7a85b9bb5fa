# glasseye-CHN

glasseye-CHN is the upstream OFDMA channelizer of a DOCSIS 4.0 cable termination chip.
Each instance takes one channel off the 819.2 Msps wideband bus, mixes it to baseband with a 32-bit NCO, decimates it by eight through three halfband filters, and hands symbol bodies and ranging windows to the shared FFT engine.
It is hardened as one flat macro, `glasseye_chn`, on ASAP7 at 1.125 GHz with eight 256x128 SRAMs and one 64x28 SRAM, and the chip abuts six copies in a row on each upstream port.

![routed layout](runs/release-1.0-final.png)

The picture is run 13, the release run, routed on M2 to M7: the SRAM row of four facing pairs with blocked channels, the datapath band above it, the drain band below, and the context table at the north-east corner.

## Release 1.0

Release 1.0 is commit c50b8a7.
It is **signed off** by run 13: `make signoff NUM_CORES=8` from a clean checkout of that commit, with `build` linked to an empty folder, gave SIGNOFF PASS in both modes at SS, TT and FF (29 checks passed, among them `rebuilt`, which proves the views committed under `views/` equal to the fresh build, and `record`; frozen, antenna, levels and faults not applicable, and the lock had no copy beside the clone), and the project's checks passed (`scripts/checks.sh`, 17 of 17).
`signoff run signoff/glasseye_chn.toml --release` on that build, with the lock compared, then gave SIGNOFF PASS with 30 checks passed and every release bar met.
Every stage of run 13 gave the same database as run 12 (commit f9e44e5), and the sign-off figures are the same.
See `runs/r13-release-1.0.rst`; `runs/signoff.csv` is the sign-off recorded from run 12, which run 13's `record` check matched in 16 of 16 figures, and `signoff/pending` is empty.

Closed: the RTL and its bench, the RTL comparison of the frozen RTL, scan stitching and the shift simulation, the clock tree with the chain register's own branch, routing to GDS, the ECO stage, timing in both modes at every corner, the block's share of static drop (0.85% against the 1.5% planned), the hand-off views with their stand-alone constraints read back at every corner, the Liberty models against the routed macro, the project's own checks with their rejected inputs, coverage in CI, the recorded sign-off figures, and release 1.0.
Open: the mutant survivors in `nco` and `sincos`, which no input within the interface exposes, and the other cases listed in `doc/verification.rst`; the hand-off SDC keeps a register clock pin of `final.v` as the mean-arrival reference of its port budgets (`doc/integration.rst`).
The hold margin at FF on the chain inputs is 1.6 ps, and the select path into `read_word` keeps 5.9 ps of setup at SS.

## Release 1.1

Release 1.1 is ECO 1 (revision 2) of release 1.0, at commit f2cd28e.
It is **signed off** by run 15: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of that commit, with `build` linked to an empty folder, rebuilt release 1.0 and then ECO 1 from release 1.0's `final.odb`, and gave SIGNOFF PASS on both configurations (`signoff/glasseye_chn.toml`: 29 checks passed; `signoff/glasseye_chn_eco1.toml`: 30 checks passed, among them `frozen`, `goals`, `rebuilt` against `views_eco1/`, `routing`, `drc` and `lvs`), with the project's checks passing on both final databases (17 of 17 and 22 of 22).
`signoff run --release` on that build then gave SIGNOFF PASS for both: 31 checks for `signoff/glasseye_chn_eco1.toml` and 30 for `signoff/glasseye_chn.toml`, every release bar met, the lock compared and `record` matching 16 of 16 figures in each, so release 1.0 stays signed off from the same checkout.
Release 1.0's stages and views came out as run 13's, and ECO 1's routed database, final DEF and views byte for byte as the workspace build of the same ECO inputs; the recorded figures equal the committed `runs/signoff.csv`.
See `runs/r15-release-1.1.rst`.

Closed for ECO 1: the exact overrun flag and `ID` 0x47454302 in the RTL and documents (`eco/eco1-rtl.patch`), the bench's new run `test=ring_edge` and the changed `test=dropped` (`eco/eco1-bench.patch`), the gate patch, placement and routing on release 1.0's database with nothing moved, timing at every corner, the views in `views_eco1/`, and release 1.1.
Open: the items listed for release 1.0 above, which ECO 1 leaves as they were; ECO 1 lists no new one. Release 1.1's hold margin at FF on the chain inputs is 2.0 ps, and the select path into `read_word` keeps 5.7 ps of setup at SS.

## Release 1.2

Release 1.2 is ECO 2 (leakage recovery) of release 1.1, at commit 15c4b54, released from ECO 2's best database with its leakage goal open.
Run 18 built it: one `make -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of that commit, with `build` linked to an empty folder, rebuilt release 1.0, ECO 1 and ECO 2 in turn and ran the three sign-offs and the project's checks side by side, in 188.8 min.
It gave SIGNOFF PASS for release 1.0 (29 checks) and release 1.1 (30), and SIGNOFF OPEN for ECO 2 (29 checks passed, among them `frozen` with 20 of 20 items, `rebuilt` against `views_eco2/`, `routing`, `drc` and `lvs`), whose one failed item, the goal `leakage_power_mw` (1.9189 mW against at most 1.3538), is listed in `signoff/pending`; the project's checks passed 17, 22 and 21 of each.
`signoff run --release` on that build then gave SIGNOFF PASS for release 1.0 (30 checks) and release 1.1 (31), so both stay signed off from the same checkout, and SIGNOFF FAIL for ECO 2 on the leakage goal alone (30 checks passed), since the release bars allow no open item.
**Release 1.2 is therefore not signed off**: only SIGNOFF PASS is, and ECO 2 cannot reach it while the goal stands, because the SRAMs and the clock tree, which ECO 2 keeps by its rules, leak 1.691 mW on their own.
Every view and ECO 2's final DEF came out byte for byte as run 16's and run 17's, and the recorded figures equal the committed `runs/signoff.csv`.
See `runs/r18-release-1.2.rst`.

## ECO 3 (spare cells) and release 1.3

Release 1.3 is ECO 3 of release 1.2, at commit 9daaada: 44 clusters of 17 spare cells and two tie cells each, placed on free sites of release 1.2's routed database with no release cell moved, so that a later logic fix can be a change of metal alone (the specification's floorplan section, and `doc/integration.rst` on metal-only changes).
It is **signed off** by run 20 (`runs/r20-release-1.3.rst`): one `make -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout of that commit, with `build` linked to an empty folder, rebuilt release 1.0, ECO 1, ECO 2 and ECO 3 in turn, starting each configuration's sign-off and checks as soon as its build was done, in 236 min.
It gave SIGNOFF PASS for release 1.0 (29 checks), release 1.1 (30) and ECO 3 (30), SIGNOFF OPEN for ECO 2 on its leakage goal as in run 18, and the project's checks passed 21, 26, 25 and 31 of each; the recorded figures equal the committed `runs/signoff.csv`.
`signoff run --release` on that build then gave SIGNOFF PASS for ECO 3 (31 checks, `record` 16 of 16 against its committed rows, `goals` 11 of 11, `frozen` 16 of 16) and for releases 1.0 (30) and 1.1 (31), which stay signed off from the same checkout; with it the release run took 259 min.
Every view under `views/` to `views_eco3/` and every final DEF came out byte for byte as the workspace's (run 19).

Run 19 (commits 891aec7 and bbf4657, `runs/r19-eco3.rst`) built ECO 3 in the workspace from run 18's release 1.2: `make eco3-route` (`eco_flow/spares.tcl` places the clusters where the release's wiring clears each master's shapes, and the tie nets are routed on M2 and M3 in rounds with every other wire held, five rounds and 21 cells moved, 26 min), then the release's extraction, ECO, final, GDS and view stages.
`signoff run signoff/glasseye_chn_eco3.toml --record` gave **SIGNOFF PASS** (30 checks passed, among them `frozen` with 16 of 16 items against release 1.2's `final.odb` with only `spare_*` excepted, `goals` 11 of 11, `rebuilt` against `views_eco3/`, `routing`, `drc` and `lvs`), and its 14 recorded figures are ECO 3's rows of `runs/signoff.csv`.
It added 836 cells and routed 88 tie nets (570 um on M2 and M3); nothing was removed, moved or resized, and V3 and M4 to M7 are release 1.2's.
Leakage rose by 17.7 uW, from 1.9189 to 1.9366 mW, against the 18.0 uW estimated for the spares, power from 57.277 to 57.296 mW, and setup and hold moved from +5.9 to +5.7 ps and from +1.9 to +1.7 ps (goals +5.0 and +1.6 ps).
`make eco3-picture` draws the clusters (`runs/eco3-spares.png`).

The two mutant survivors open since release 1.0 now rest on proofs against the RTL (`formal/run.sh`, `make formal`, in CI; `doc/verification.rst`): `nco`'s is equivalent at every output for resets of any length, and `sincos`'s agrees at `out_valid` and at every mixer output after the three-edge reset that the interface allows, but its data outputs differ while `out_valid` is low, which is listed as a miss with its trace; a one-edge reset exposes it, and both stay survivors in the sign-off's mutant figures.

Closed for ECO 3: the measurements and plan, the spares, their placement and tie-net routing, timing, power and drop, the sign-off in the workspace, the views in `views_eco3/` with the spare list, and the project's checks on its build (31 of 31, among them the spare check with its five rejected inputs, and the scan, floorplan and clock-tree checks leaving the spares out while rejecting foreign flops).
Closed with run 20: release 1.3, and the timing of a four-configuration `make signoff` (236 min, 259 with `--release`).
Open: the hold margin over ECO 3's goal is 0.08 ps; the checks find the spares by their prefix alone; `eco_flow/spare_sites.tcl` repeats ECO 1's hold-net and rule-reading procedures rather than sharing them, since sharing would change ECO 1's stage inputs and rebuild it; the `.odb` files of a clean build do not match the workspace's byte for byte (the DEFs, netlists and views do), and the cause is not traced.

## ECO 2 (leakage recovery)

ECO 2 makes cells with setup slack to spare one or two flavours slower (SLVT to LVT to RVT) on release 1.1's routed database; SLVT, LVT and RVT cells share one layout, so only masters change and no cell, wire or via moves.
It is release 1.2 (above).
`make eco2-recover` runs `flow/vt_recover.tcl` on ECO 1's `final.odb`: 13 rounds from 250 ps of slack down to a 6 ps setup reserve, most slack first, each round giving back the swaps behind any endpoint that falls below the setup reserve or the 8 ps hold reserve of a changed flop, or behind a pin over its limit.
The clock tree's buffers and gates, the cells between the ports and the first or last flops, and the flops on the clock leaves of those flops and of the ports' mean-arrival reference register keep their flavour, so that the block's interface timing and its Liberty models stay as release 1.1's.
`make eco2-views` then runs the release's extraction, ECO, final, GDS and view stages on it, and `signoff/glasseye_chn_eco2.toml` signs it off against revision 2, with `[frozen]` keeping ports, pins, pin order, outline, clock tree, placement, logic and every wire and via on M1 to M7.

Run 16 (commit c4bbce1, attempt 3 of three) swapped 19,866 cells, 6,797 of them flops: leakage fell from 2.708 to 1.919 mW at SS and 100 C and power from 59.4 to 57.3 mW, with +5.9 ps of setup and +1.9 ps of hold, the SLVT share from 23.0% to 4.9%, and the LEF, pin map and pin capacitances equal to release 1.1's and every Liberty entry within 3.2 ps of them.
Its sign-off passed 29 checks and failed the goal `leakage_power_mw` alone (at most 1.3538 mW, half of release 1.1's): the SRAM macros and the clock tree, which the ECO keeps by its rules, leak 1.691 mW on their own.
The goal is listed in `signoff/pending` with the best figure, and ECO 2 is built from its best database, attempt 3's (`runs/r16-eco2.rst`).

Closed for ECO 2: the measurements before the change, the stage and its three attempts, timing at every mode and corner, the views in `views_eco2/`, and the project's checks on its build (21 of 21).
Run 17 (`runs/r17-three-configurations.rst`) rebuilt release 1.0, ECO 1 and ECO 2 in a clean clone, in two invocations (`make -j2 eco1-views` at commit 0c2c0ff, then `make -j2 signoff` at 9c790e6), in 195 min: the same databases and views byte for byte, SIGNOFF PASS for release 1.0 and ECO 1, SIGNOFF OPEN for ECO 2 on the leakage goal, the project's checks passing on all three, and `--release` on ECO 2 failing on that goal alone.
Run 18 (`runs/r18-release-1.2.rst`) is release 1.2's run, one clean-checkout `make signoff` of commit 15c4b54.
Open: the leakage goal (`signoff/pending`), with which ECO 2's sign-off is OPEN and `--release` cannot pass; and the hold spread between the stage's session and sign-off, which reached 9.5 ps on ECO 2's database against the 8 ps that the stage allows for (sign-off's hold is +1.9 ps all the same).

## ECO 1 (revision 2)

ECO 1 makes `fft_error` exact (a unit is flagged exactly when one of its words was overwritten before it was read) and sets `ID` to 0x47454302, as a functional ECO on release 1.0's routed database; it is release 1.1.
The frozen `rtl/`, `tb/`, `flow/` and `signoff/glasseye_chn.toml` are untouched, so `make` still builds release 1.0.
The change is `eco/eco1-rtl.patch` and `eco/eco1-bench.patch`; `make eco1-src` applies them to a copy under `build/glasseye_chn_eco1/src`, `make eco1-synth` synthesises it with release 1.0's settings, `make eco1-patch` writes the gate patch (`eco_flow/cones.py`), `make eco1` places and routes it on release 1.0's `final.odb` (`eco_flow/place.tcl`, `baseline.tcl`, `route.tcl`, `check.tcl`) and runs the release's extraction, threshold-voltage ECO and final stages on it, and `make eco1-views` writes its GDS and views.
`signoff/glasseye_chn_eco1.toml` signs it off with the same limits, a `[frozen]` table started from release 1.0's `final.odb` and its own goals (no cell moved, at most 120 cells added, 60 removed, 300 nets rerouted).

Routing holds every release wire as it is and routes only the changed nets, in rounds: after each, the router's own rule check runs over the ECO's area against a baseline taken on release 1.0's database, and a new finding sends its routed net to the next round with a routing blockage over the held wire it met (a short, or a blockage across a net's only way to its pin, sends the held net too).
Attempts 1 and 2 (held wires alone, then rerouting both nets of each finding) left corner spacing findings and shorts or did not converge; attempt 3 converged in nine rounds (`runs/r14-eco1.rst`).

Run 14 (attempt 3's second build, commit 4ee295c) signed it off first, and run 15 repeated it from a clean checkout: 66 cells added, 0 removed, 0 resized, 0 moved, 158 nets rerouted; `equiv` and `rtl` on revision 2, `bench` 16 of 16 with `test=ring_edge`, `gatesim`, +5.7 ps setup at func SS and +2.0 ps hold at func FF.
Its views against release 1.0's: LEF and pin map equal, Liberty within 1.55 ps (`scripts/compare_liberty.py`), area +6.758 um2.
`runs/eco1-final-diff.png` draws the pixels of the routed picture that changed (`make eco1-picture`): 14,997 of 4,988,000, all in the band above the SRAM row.

## RTL freeze

The RTL was frozen at commit c735c56.
Commit 468f6da changed it for the sign-off RTL comparison of run 9, which could not pair registers that hold fixed bits; the two RTLs were proved equal.
A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit.
The floorplan derives the die from 53% utilization of the scan netlist with its macros: 171.504 um wide and 218.160 um high, 37,415 um2 (aspect 1.27).

## Targets and results

Release 1.0's figures come from run 13 (commit c50b8a7), release 1.1's (revision 2) from run 15 (commit f2cd28e), release 1.2's (ECO 2) from run 18 (commit 15c4b54), whose figures equal those of run 16 (commit c4bbce1, the workspace build that first made ECO 2's database), and release 1.3's (ECO 3) from run 19 (commits 891aec7 and bbf4657, the workspace build), whose recorded figures run 20 (commit 9daaada, the release run) matched, each from the sign-off of its configuration unless a script is named; `runs/index.rst` lists every run with its commit.

| target | specification | release 1.0, run 13 | release 1.1, run 15 | release 1.2 (ECO 2), run 18 | release 1.3 (ECO 3), runs 19 and 20 |
|---|---|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | +5.9 ps worst setup slack over both modes and every corner, extracted | +5.7 ps (func SS, `u_drain/sram_macro[1]` into `read_word[86]`) | +5.9 ps (func SS, the same path) | +5.7 ps (func SS, the same path) |
| hold | every mode and corner | +1.6 ps in func at FF (chain inputs); shift +8.4 ps at FF | +2.0 ps in func at FF (chain inputs); shift +8.4 ps at FF | +1.9 ps in func at FF (chain inputs); shift +12.9 ps at FF | +1.7 ps in func at FF (chain inputs); shift +12.9 ps at FF |
| register-port clock | 4 ns | met | met | met | met (sign-off `slack`) |
| scan shift | 10 ns | setup and hold met; all nine chains shift in simulation (`scripts/scan_shift.sh`) | the same, through the ECO's netlist | the same, through ECO 2's netlist | all nine chains shift through ECO 3's netlist, 44 spare scan flops left out (`scripts/scan_shift.sh`) |
| throughput | 819.2 Msps | 819.1 samples/us accepted, every output checked (goal 819.0; bench `test=workload`) | 819.1 samples/us, 16 bench runs on revision 2 | 819.1 samples/us, 16 bench runs on revision 2 | 819.1 samples/us, 16 bench runs on revision 2 |
| chain ports | 320 ps each way (544 ps set, see the specification) | block alone: hold +1.6 ps at FF against the 45 ps budget, output setup met; two abutted copies with 80 ps of skew (`scripts/flat_pair.tcl`): hold +50.0 ps at FF, setup +310.8 ps at SS | block alone: hold +2.0 ps at FF; two abutted copies: hold +50.0 ps at FF, setup +310.8 ps at SS | block alone: hold +1.9 ps at FF; two abutted copies with 80 ps of skew (`scripts/flat_pair.tcl`): hold +50.0 ps at FF, setup +310.8 ps at SS | block alone: hold +1.7 ps at FF; two abutted copies with 80 ps of skew (`scripts/flat_pair.tcl`): hold +50.0 ps at FF, setup +310.8 ps at SS |
| FFT port, descriptor, register port | 580 ps, 400 ps, 1.8 ns | met | met | met | met (sign-off `slack`) |
| clock insertion and skew | at most 350 ps and 80 ps | clk 255.2 ps and 67.3 ps over every register and SRAM clock pin at SS; every port register group within 13.4 ps of the mean at SS and FF (`scripts/check_clock_tree.tcl`) | clk 255.3 ps and 67.3 ps; port register groups within 13.2 ps of the mean | clk 255.3 ps and 67.2 ps; port register groups within 13.3 ps of the mean (`scripts/check_clock_tree.tcl`) | clk 255.3 ps and 67.2 ps; port register groups within 13.3 ps of the mean, the 88 tied spare clock pins left out (`scripts/check_clock_tree.tcl`) |
| clock slew | 60 ps at TT | 43.5 ps | 43.5 ps | 43.5 ps (sign-off `clocks`) | 43.5 ps (sign-off `clocks`) |
| SLVT share | at most 35% of cells | 23.0% of 54,821 cells, routed (`scripts/check_floorplan.tcl`) | 23.0% of 54,887 cells | 4.9% of 54,879 cells | 5.0% of 55,723 cells (`scripts/check_floorplan.tcl`) |
| utilization and aspect | 53%, height 1.0 to 1.3 times width | 54.0% routed, 171.504 x 218.160 um (1.27), 37,415 um2 (goal at most 37,420) | 54.0%; outline unchanged (sign-off `frozen`) | unchanged (sign-off `frozen`) | 54.5% (sign-off); outline unchanged (sign-off `frozen`) |
| routing layers | M1 to M7 | routed on M2 to M7 with M1 pin access, no overflow, 0 router violations; sign-off routing, DRC and LVS pass | M2 to M7, 0 router violations; sign-off routing, DRC and LVS pass; 158 nets rerouted, 385,832 um of wire | every wire and via on M1 to M7 unchanged (sign-off `frozen`); routing, DRC and LVS pass | tie nets on M2 and M3 only (570 um, 88 nets rerouted, goal at most 88); V3 and M4 to M7 unchanged (sign-off `frozen`); routing, DRC and LVS pass |
| electrical limits | Liberty's and the constraints' slew and capacitance | 0 pins over; worst slew 284.5 ps against 320 at FF | 0 pins over; worst slew 284.5 ps at FF | 0 pins over; worst slew 301.7 ps at FF | 0 pins over (sign-off `electrical`) |
| static IR drop | 3% per rail (1.5% planned for the block) | 0.85% (5.4 mV) on VSS and 0.76% (4.8 mV) on VDD at the context table SRAM, with the workload's activity at SS, fed over the M7 pins | 0.85% (5.4 mV) on VSS and 0.76% (4.8 mV) on VDD | 0.85% (5.4 mV) on VSS and 0.76% (4.8 mV) on VDD | 0.85% (5.4 mV) on VSS (sign-off `ir`) |
| power | not specified | 59.4 mW in the workload at SS, of which the SRAMs 36.7 mW | 59.4 mW, of which the SRAMs 36.7 mW | 57.3 mW, of which the SRAMs 36.7 mW | 57.3 mW in the workload at SS (+0.019 mW), goal at most 57.313 |
| leakage | not specified; ECO 2: at most half of release 1.1's | 2.708 mW at SS and 100 C (run 15's sign-off of the same database) | 2.708 mW, of which the SRAMs 1.160 mW and the clock tree 0.531 mW | 1.919 mW (goal 1.354 mW missed; see `signoff/pending`) | 1.937 mW (+17.7 uW for the spares, estimate 18.0 uW), goal at most 1.955 |
| Liberty against the routed macro | within 10 ps at SS, TT and FF | within 8.3 ps (SS), 4.4 ps (TT) and 3.4 ps (FF), with a max and a min library a corner (`scripts/compare_views.tcl`) | within 8.3 ps (SS), 4.4 ps (TT) and 3.4 ps (FF) | within 8.3 ps (SS), 4.4 ps (TT) and 3.4 ps (FF) (`scripts/compare_views.tcl`); within 3.2 ps of release 1.1's models | within 8.3 ps (SS), 4.4 ps (TT) and 3.4 ps (FF) (`scripts/compare_views.tcl`); within 0.41 ps of release 1.2's models (`scripts/compare_liberty.py`) |
| size | about 50,000 placed cells, `HB3_TAPS` 43 to 63 | 49,195 logic cells in sign-off's count (52,557 at synthesis, held by sign-off's size check to 1.5 times the locked basis of 100,000); 54,821 standard cells routed other than taps, fill, decaps and end caps (`scripts/check_floorplan.tcl`), with `HB3_TAPS = 43` | 49,577 logic cells in sign-off's count (52,955 at the ECO's synthesis); 54,887 standard cells routed: 66 added, none removed | the same 54,887 cells; 19,866 changed flavour, none added, removed or moved | 55,723 standard cells: release 1.2's 54,887 and 836 spare and tie cells |
| spare cells | about 1 to 2% of the standard cells (ECO 3) | none | none | none | 836 (748 spares and 88 tie cells), 1.52% of 54,887 (`scripts/check_spares.tcl`) |
| spare clusters | logic cells within a set distance of a cluster | | | | 44 clusters of 17 spares and 2 tie cells |
| largest distance to a cluster | 20 um, set in `eco_flow/spare_recipe.tcl` | | | | 17.26 um (`scripts/check_spares.tcl`) |
| leakage of the spares | twice the estimate allowed | | | | 17.7 uW measured against 18.0 uW estimated at SS and 100 C (sign-off, `reports/spare_leakage.txt`) |

## Deliverables

| view | file | comes from |
|---|---|---|
| GDS | `build/glasseye_chn/views/final.gds` | `make gds`, copied by `make views`; not committed |
| netlist | `build/glasseye_chn/views/final.v` | the final stage, copied by `make views`; not committed |
| parasitics | `build/glasseye_chn/views/final.spef` | the final stage's extraction, copied by `make views`; not committed |
| LEF abstract | `views/glasseye_chn.lef` | `make views`, `flow/views.tcl` in its SS session |
| Liberty models | `views/glasseye_chn_<corner>_max.lib` and `_min.lib` for SS, TT and FF | `make views`, `flow/views.tcl`, one session a corner |
| constraints | `views/glasseye_chn_func.sdc`, `views/glasseye_chn_shift.sdc` | `make views`, `flow/views_sdc.tcl`, from the final database and `flow/constraints/<mode>.sdc` |
| constraints read back | `views/readback.txt` | `make views`, `flow/readback.tcl`, in OpenSTA at SS, TT and FF |
| pin map | `views/glasseye_chn_pins.csv` | `make views`, `flow/pin_map.tcl` |
| release 1.1 (ECO 1, revision 2) views | `views_eco1/`: the same files for release 1.1; the LEF and pin map equal release 1.0's, the Liberty models differ by at most 1.55 ps and in area (+6.758 um2) | `make eco1-views`; written by run 14 (commit 4ee295c), rebuilt byte for byte by run 15 and listed under `[[rebuilt]]` in `signoff/glasseye_chn_eco1.toml` |
| release 1.2 (ECO 2) views | `views_eco2/`: the same files for release 1.2; the LEF, pin map and pin capacitances equal release 1.1's, the Liberty tables within 3.2 ps of them | `make eco2-views`; written by run 16 (commit c4bbce1), rebuilt byte for byte by runs 17 and 18, and listed under `[[rebuilt]]` in `signoff/glasseye_chn_eco2.toml` |
| release 1.3 (ECO 3) views | `views_eco3/`: the same files for ECO 3; the LEF and pin map equal release 1.2's, the Liberty tables within 0.41 ps of them, the area 102.7 um2 larger | `make eco3-views`; written by run 19, rebuilt byte for byte by run 20, and listed under `[[rebuilt]]` in `signoff/glasseye_chn_eco3.toml` |
| spare list | `views_eco3/glasseye_chn_spares.csv`: each spare and tie cell with its master, function, flavour, place, orientation and the tie net of each input | `make eco3-views`, `eco_flow/spare_list.tcl`; listed under `[[rebuilt]]` |
| specification, interface, integration notes | `doc/` | written |
| reference model and testbench | `tb/` | written |

Each corner's timing model is a pair of files because the model must carry the block's 5% derates and both bounds of every clock-to-output delay: the chip reads the max file with `read_liberty -max` and the min file with `read_liberty -min` (see `doc/integration.rst`).
The views of `views/` are release 1.0's: first written from run 12's database, built again byte for byte by run 13 and by run 15 from clean checkouts, and listed under `[[rebuilt]]` in `signoff/glasseye_chn.toml`, so that sign-off proves them equal to a fresh build. The chip team takes release 1.1 by swapping `views/` for `views_eco1/`, release 1.2 by swapping in `views_eco2/`, and release 1.3 by swapping in `views_eco3/`: the macro's name, pins and outline are the same.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, design review, integration notes, verification, generated tables |
| `rtl/` | Verilog, one module per file; `glasseye_tables.vh` is generated by `scripts/make_tables.py` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `flow/` | ORFS configuration, the project's own Tcl stages, and the constraints by mode in `flow/constraints/` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | table generator, the scan shift and reset runs, the floorplan, clock tree and two-copy timing checks, `checks.sh`, which runs them, the drop map drawing (`ir_map.py`), the picture difference (`picture_diff.py`), the flavour map (`flavour_map.py`), the power tables (`power_tables.py`), the spare check and cluster picture (`check_spares.tcl`, `spare_map.py`) and the four sign-offs of `make signoff` (`signoff_all.sh`) |
| `tests/` | bad inputs on which the project's own checks must fail |
| `runs/` | the runs table, run records and layout pictures |
| `eco/` | the patches of ECO 1 (revision 2) to the frozen RTL and bench |
| `eco_flow/` | ECO 1's patch computation (`cones.py`) and its placement, routing and check stages, the cell and endpoint listing of a final database (`measure.tcl`) for the power tables (`scripts/power_tables.py`), and ECO 3's spare recipe, placement, tie-net routing rounds and spare list (`spare_*.tcl`, `spares.tcl`) |
| `formal/` | the proofs of the `nco` and `sincos` mutant survivors against the RTL (`run.sh`) |
| `views_eco1/` | the hand-off views of ECO 1, which is release 1.1 |
| `views_eco2/` | the hand-off views of ECO 2 (leakage recovery), which is release 1.2 |
| `views_eco3/` | the hand-off views of ECO 3 (spare cells) with the spare list |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this design, and Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and tclsh; the ECO's patch computation also needs Z3 (`z3`), ABC (`yosys-abc`) and GNU patch, and the mutant proofs SymbiYosys (`sby`) with `yosys-smtbmc` and Yices.
The project writes no copy, wrapper or test of the sign-off checks.

## Test command

The test command is `.ci/run`, which CI runs on every landing.
It runs `signoff run signoff/glasseye_chn.toml --only lock,design,bench,coverage,mutants`, `make eco1-src` and `signoff run signoff/glasseye_chn_eco1.toml --only lock,design,bench` (ECO 1's patches applied, and its bench on revision 2), `signoff run signoff/glasseye_chn_eco2.toml --only lock,design` and the same for `glasseye_chn_eco3.toml`, the mutant proofs (`formal/run.sh`), the four-state reset run with its rejected copies, the flow through placement (`make ci-place`), `signoff run --early` on the placed database and the floorplan check with its rejected cases, and ends with a pass and fail count.
The rest of ECO 1's, ECO 2's and ECO 3's sign-off (coverage, mutants, gate-level runs, equivalence, frozen and layout checks) and their own checks run only in `make signoff`.

`make final` builds synthesis, floorplan, placement with scan stitching, the clock tree, global and detailed routing, the ECO stage and the final database under `build/glasseye_chn/`; `make gds` streams the GDS and `make views` writes the hand-off views into `build/glasseye_chn/views/`: a max and a min Liberty model for each corner, the LEF abstract, the netlist, SPEF and GDS, the pin map (`glasseye_chn_pins.csv`), and one plain SDC file for each of `func` and `shift`, written from the final database and read back in OpenSTA at SS, TT and FF (`readback.txt`).
`make -j2 signoff` builds release 1.0, ECO 1, ECO 2 and ECO 3 in turn, with their GDS and views, and starts each configuration's sign-off (`signoff run` at `SIGNOFF_CORES` threads, 4 by default) and the project's checks (`scripts/checks.sh`, with their rejected inputs) as soon as its build is done, beside the next build (`scripts/signoff_all.sh one NAME`). A build stage runs at `NUM_CORES` (8) beside one sign-off with its checks or beside views at `VIEWS_CORES` (4), so at most 14 threads run side by side; the views come out the same at 4 threads as at 8. On the ECOs the checks add the comparison of their views with those of the build they started from (`scripts/compare_liberty.py`), on ECO 1 the patch's rejected cases, and on ECO 3 the spare check. Since a run with `--record` rewrites `runs/signoff.csv`, the rows of each configuration are counted before the first sign-off and after the last, and the target fails if any number changed; it also fails if any of the eight runs fails, writes its step times to `build/signoff_logs/steps.txt`, and `SIGNOFF_ARGS=--record` passes `--record` to the four sign-off runs.
The ECO stage mends the last setup, hold and slew misses on the routed database by swapping cells between SLVT, LVT and RVT, so it routes nothing; `ECO=0` takes the routed database to the final stage without it.
Each stage is rebuilt when the content of its inputs changes, not their dates, and `BUILD=build/NAME` keeps a run apart from the main build.
`make synth HB3_TAPS=N BUILD=build/trialN` synthesizes another tap count.
