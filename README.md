# glasseye-CHN

glasseye-CHN is the upstream OFDMA channelizer of a DOCSIS 4.0 cable termination chip.
Each instance takes one channel off the 819.2 Msps wideband bus, mixes it to baseband with a 32-bit NCO, decimates it by eight through three halfband filters, and hands symbol bodies and ranging windows to the shared FFT engine.
It is hardened as one flat macro, `glasseye_chn`, on ASAP7 at 1.125 GHz with eight 256x128 SRAMs and one 64x28 SRAM, and the chip abuts six copies in a row on each upstream port.

![routed layout](runs/release-2.0-final.png)

The picture is run 24's hand-off database of release 2.0, routed on M2 to M7: the SRAM row of four facing pairs with blocked channels, the datapath band above it, the drain band below, and the context table at the north-east corner.

## Release 2.0 (revision 3)

Revision 3 mends two faults of revision 2's logic (rows F1 and F2 of `doc/design_review.rst`).
A window queued or being sent at a backward timestamp jump now goes at once from the ring words already written, where revision 2 held the FFT port until the bus time came round to its words again (up to 2.6 s), and a jump that keeps the decimated step at eight now abandons the open symbol, as `doc/interface.rst` requires.
`ID` reads 0x47454303.
The tree's RTL and its locked bench stay release 1.0's: `eco/eco4-rtl.patch` and `eco/eco4-bench.patch`, after ECO 1's two patches, make revision 3, and `make source` applies the four to a copy under `build/source`, from which the flow synthesises.
The bench's new runs `test=jump_hold` and `test=jump_symbol` fail on revision 2 and pass on revision 3.

The change does not fit release 1.3's spare cells: the mend of F1 adds a 27-bit register with an enable and two 27-bit comparisons, about 220 cells with 28 flops when mapped onto the spare kinds, and the 19 clusters within 50 um of the drain's stamp registers hold 38 flops without enables and 19 AOI22 (`runs/r21-release-2.0.rst`).
Release 2.0 is therefore a new run of the whole flow on revision 3: the stages up to the final database in `build/glasseye_chn`, the leakage recovery of ECO 2 as a stage on it (`make recover`), and the spare cells of ECO 3 as a stage on that (`make spares`), whose final database, GDS and views are the hand-off (`make handoff`).

Run 21 (`runs/r21-release-2.0.rst`) built release 2.0 in the workspace and missed setup from `fft_ready` and hold at the chain inputs.
Run 22 (`runs/r22-release-2.0.rst`), from a clean clone whose stages came from three commits with equal stage inputs, was signed off with `--release` at 123ab04.
Run 23 (`runs/r23-clean-rebuild.rst`), `make signoff` from a clean clone of one of them, missed setup at sign-off by 2.7 ps on the `fft_ready` paths into the output queue's head register: detailed routing does not repeat between runs, those paths kept about 6 ps, and every cell on them was already SLVT, out of the ECO stage's reach.
Run 24 (`runs/r24-release-2.0-rebuild.rst`) is `make signoff NUM_CORES=8` from a clean clone, with the FFT port's register group aimed 16 ps after the `clk` mean in place of 8 (commit 8da5bb0); it stopped once in the port hold repair (EST-0104, commit 16fc283) and once in the spare stage's round bound (commit 3fac750), and each fix was pulled into the clone and the same command redid the stages whose inputs had changed, so every stage comes from commit 3fac750 or from an earlier commit whose stage inputs equal its own.
Its ECO stage took setup from -5.1 ps to +10.6 ps after detailed routing, and the `fft_ready` paths keep +10.5 ps on the hand-off database (flow's timer), against -2.2 ps in run 23.
With its views committed (5ae0dc5), `signoff run signoff/glasseye_chn.toml --record` gave SIGNOFF PASS (29 checks), recorded in `runs/signoff.csv` at 4a7f105, and `--release` at 4a7f105 gave SIGNOFF PASS (30 checks); the project's checks passed 27 of 27. **Release 2.0 is signed off on run 24's build**, whose views are the ones committed, with the figures below from that sign-off unless a script is named.

| target | specification | release 2.0, run 24 |
|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | +6.0 ps (func SS, `u_drain/read_phase[12]` into `u_drain/u_sincos/base_cos[4]`; the leakage recovery keeps a 6 ps reserve); `fft_ready` into the output queue's head +10.5 ps at SS by the flow's timer; +75.2 ps at TT, +105.7 ps at FF |
| hold | every mode and corner | +3.9 ps in func at FF (`chain_in_time[13]` into the chain register); shift +8.4 ps at FF (`fft_ready` into `u_drain/u_output_queue/used[1]`) |
| register-port clock, scan shift | 4 ns, 10 ns | met (sign-off `slack`); all nine chains of 8,963 flops shift through the final netlist in 1,310 cycles, 88 spare flops left out (`scripts/scan_shift.sh`) |
| throughput | 819.2 Msps | 819.1 samples/us accepted; the 12 runs of `design.json` pass on revision 3 at RTL (sign-off `bench`) and on the synthesised and final netlists (`gatesim`); 99.7% of lines, 94.9% of branches, 28 of 30 mutants and 20 of 20 in control logic (27 of 30 and 19 of 20 by the `design.json` runs alone), the `nco` and `sincos` survivors proved by `formal/run.sh` |
| chain ports | 320 ps each way (544 ps set, see the specification) | block alone: hold +3.9 ps at FF; two abutted copies with 80 ps of skew (`scripts/flat_pair.tcl`): hold +48.8 ps at FF, setup +306.6 ps at SS |
| FFT port, descriptor, register port | 580 ps, 400 ps, 1.8 ns | met (sign-off `slack`); the FFT port's output setup +46.0 ps at SS |
| clock insertion and skew | at most 350 ps and 80 ps | clk 259.8 ps and 78.0 ps over every register and SRAM clock pin at SS (`scripts/check_clock_tree.tcl`); port register groups within 22.2 ps of the mean at SS (sign-off `clocks`, limit 44.45 ps), the FFT port's registers +13.7 to +19.4 ps |
| clock slew | 60 ps at TT | 39.8 ps (sign-off `clocks`) |
| SLVT share | at most 35% of cells | 4.6% of 56,694 cells (`scripts/check_floorplan.tcl`) |
| utilization and aspect | 53%, height 1.0 to 1.3 times width | 54.8% (sign-off), 171.504 x 218.160 um (1.27), 37,415 um2 (goal at most 37,420) |
| routing layers | M1 to M7 | M2 to M7 with M1 pin access, 0 router violations, 389,145 um of wire; sign-off routing, DRC and LVS pass |
| electrical limits | Liberty's and the constraints' slew and capacitance | 0 pins over; worst slew 257.7 ps against 320 at SS |
| static IR drop | 3% per rail (1.5% planned for the block) | 0.85% (5.4 mV) on VSS and 0.76% (4.8 mV) on VDD at the context table SRAM, with the workload's activity at SS, fed over the M7 pins (sign-off `ir`) |
| power, leakage | not specified | 57.6 mW in the workload at SS, of which the SRAMs 36.7 mW; leakage 1.935 mW at SS and 100 C, the cells outside the interface logic recovered to higher Vt (19,622 swapped) |
| Liberty against the routed macro | within 10 ps at SS, TT and FF | within 7.3 ps (SS), 3.8 ps (TT) and 3.6 ps (FF), with a max and a min library a corner (`scripts/compare_views.tcl`) |
| size | about 50,000 placed cells, `HB3_TAPS` 43 to 63 | 49,761 logic cells in sign-off's count (53,135 at synthesis), with `HB3_TAPS = 43` |
| spare cells | about 1 to 2% of the standard cells | 836 (748 spares and 88 tie cells) in 44 clusters, largest distance to a cluster 17.19 um against 20 (`scripts/check_spares.tcl`) |

**Closed:** revision 3 and its bench, the function checks on it, the flow from the patched copy, the clock branches of both port groups, the leakage recovery and spares as stages, release 2.0's views in `views/` from run 24, its sign-off with `--release` (run 24), the project's checks (27 of 27), CI.
**Open:** of release 2.0, nothing stands in `signoff/pending`; the one row left there is release 1.2's leakage goal (ECO 2), which stays unmet as `runs/r18-release-1.2.rst` gives.
**Weaknesses, listed:** run 24 is one build of the changed flow; detailed routing still does not repeat, and no second build of commit 3fac750 has been run, so its margin on the `fft_ready` paths (+10.5 ps at the hand-off, before that the ECO's reach on cells that are no longer all SLVT) is shown once. The later FFT port clock costs its eight occupancy registers about 11 ps of hold at FF from `fft_ready`, which port hold repair meets with delay cells; those set global routing's worst path (-10.0 ps) before the ECO. Two further changes were tried at global routing and not taken into the flow (`runs/r24-trial-late-head-group.patch`, `runs/r24-trial-flow-margin.patch`, `runs/r24-release-2.0-rebuild.rst`), as was run 23's trial of cloned port drivers (`runs/r23-trial-port-clones.patch`).
The `clk` skew of 78.0 ps is within its limit by 2.0 ps, and the descriptor port's registers lie up to 22.2 ps after the mean at SS, within the sign-off's port skew limit of 44.45 ps.

## Releases 1.0 to 1.3

These releases are built and signed off at commit ea2c28a, whose README and run records give their figures; the targets table below is theirs.

| release | what | commit | signed off by |
|---|---|---|---|
| 1.0 | revision 1 | c50b8a7 | run 13, SIGNOFF PASS (`runs/r13-release-1.0.rst`) |
| 1.1 | ECO 1 (revision 2: exact `fft_error`, `ID` 0x47454302) of release 1.0 | f2cd28e | run 15, SIGNOFF PASS (`runs/r15-release-1.1.rst`) |
| 1.2 | ECO 2 (leakage recovery) of release 1.1 | 15c4b54 | not signed off: SIGNOFF OPEN on its leakage goal (`runs/r18-release-1.2.rst`, `signoff/pending`) |
| 1.3 | ECO 3 (spare cells) of release 1.2 | 9daaada | run 20, SIGNOFF PASS (`runs/r20-release-1.3.rst`) |

ECO 1's gate-patch computation and its placement and routing stages (`eco_flow/cones.py`, `netlist.tcl`, `place.tcl`, `baseline.tcl`, `route.tcl`, `check.tcl`, `rules.tcl`), its rejected patches (`tests/eco_cones`) and the ECO configurations `signoff/glasseye_chn_eco1.toml`, `_eco2.toml` and `_eco3.toml` stay in the tree outside the build and CI; they run at commit ea2c28a, where `make -j2 signoff` builds all four releases (run 20, 236 min).
## RTL freeze

The RTL was frozen at commit c735c56.
Commit 468f6da changed it for the sign-off RTL comparison of run 9, which could not pair registers that hold fixed bits; the two RTLs were proved equal.
A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit, and reaches the tree as a patch in `eco/` (revisions 2 and 3).
The floorplan derives the die from 53% utilization of the scan netlist with its macros: 171.504 um wide and 218.160 um high, 37,415 um2 (aspect 1.27).

## Targets and results

The table gives releases 1.0 to 1.3, built at commit ea2c28a; release 2.0's figures are in its section above. Release 1.0's figures come from run 13 (commit c50b8a7), release 1.1's (revision 2) from run 15 (commit f2cd28e), release 1.2's (ECO 2) from run 18 (commit 15c4b54), whose figures equal those of run 16 (commit c4bbce1, the workspace build that first made ECO 2's database), and release 1.3's (ECO 3) from run 19 (commits 891aec7 and bbf4657, the workspace build), whose recorded figures run 20 (commit 9daaada, the release run) matched, each from the sign-off of its configuration unless a script is named; `runs/index.rst` lists every run with its commit.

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
| GDS, netlist, parasitics | `build/glasseye_chn_spares/views/final.gds`, `final.v`, `final.spef` | `make handoff`; not committed |
| LEF abstract | `views/glasseye_chn.lef` | `make handoff`, `flow/views.tcl` in its SS session |
| Liberty models | `views/glasseye_chn_<corner>_max.lib` and `_min.lib` for SS, TT and FF | `make handoff`, `flow/views.tcl`, one session a corner |
| constraints | `views/glasseye_chn_func.sdc`, `views/glasseye_chn_shift.sdc` | `make handoff`, `flow/views_sdc.tcl`, from the final database and `flow/constraints/<mode>.sdc` |
| constraints read back | `views/readback.txt` | `make handoff`, `flow/readback.tcl`, in OpenSTA at SS, TT and FF |
| pin map | `views/glasseye_chn_pins.csv` | `make handoff`, `flow/pin_map.tcl` |
| spare list | `views/glasseye_chn_spares.csv`: each spare and tie cell with its master, function, flavour, place, orientation and the tie net of each input | `make handoff`, `eco_flow/spare_list.tcl` |
| specification, interface, integration notes | `doc/` | written |
| reference model and testbench | `tb/` with the patches of `eco/` | written |

Each corner's timing model is a pair of files because the model must carry the block's 5% derates and both bounds of every clock-to-output delay: the chip reads the max file with `read_liberty -max` and the min file with `read_liberty -min` (see `doc/integration.rst`).
`signoff/glasseye_chn.toml` lists the committed views under `[[rebuilt]]`, so that sign-off proves them equal to a fresh build.
`views/` holds release 2.0's views, written by run 24 (`views/README.md`); `views_eco1/`, `views_eco2/` and `views_eco3/` hold those of releases 1.1, 1.2 and 1.3, built at commit ea2c28a, and release 1.0's are those of commit c50b8a7. The macro's name, pins and outline are the same in every release.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, design review, integration notes, verification, generated tables |
| `rtl/` | Verilog of revision 1 (release 1.0), one module per file; `glasseye_tables.vh` is generated by `scripts/make_tables.py` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and reference model of revision 1, locked; revisions 2 and 3 change it by the patches of `eco/` |
| `flow/` | ORFS configuration, the project's own Tcl stages, and the constraints by mode in `flow/constraints/` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | table generator, the scan shift and reset runs, the floorplan, clock tree and two-copy timing checks, `checks.sh`, which runs them, the drop map drawing (`ir_map.py`), the picture difference (`picture_diff.py`), the flavour map (`flavour_map.py`), the power tables (`power_tables.py`), the spare check and cluster picture (`check_spares.tcl`, `spare_map.py`) and the sign-off of `make signoff` (`signoff_all.sh`) |
| `tests/` | bad inputs on which the project's own checks must fail |
| `runs/` | the runs table, run records, layout pictures and the change tried in run 23 (`r23-trial-port-clones.patch`, not in the flow) |
| `eco/` | the patches of revision 2 (`eco1-*.patch`, ECO 1) and revision 3 (`eco4-*.patch`) to the frozen RTL and bench, which `make source` applies in turn |
| `eco_flow/` | the spare recipe, placement, tie-net routing rounds and spare list (`spare_*.tcl`, `spares.tcl`), the cell and endpoint listing of a final database (`measure.tcl`) for the power tables (`scripts/power_tables.py`), and ECO 1's patch computation (`cones.py`) with its placement, routing and check stages, which run at commit ea2c28a |
| `formal/` | the proofs of the `nco` and `sincos` mutant survivors against the RTL (`run.sh`) |
| `views_eco1/` | the hand-off views of ECO 1, which is release 1.1 |
| `views_eco2/` | the hand-off views of ECO 2 (leakage recovery), which is release 1.2 |
| `views_eco3/` | the hand-off views of ECO 3 (spare cells) with the spare list |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this design, and Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and tclsh; `make source` needs GNU patch, and the mutant proofs SymbiYosys (`sby`) with `yosys-smtbmc` and Yices.
The project writes no copy, wrapper or test of the sign-off checks.

## Test command

The test command is `.ci/run`, which CI runs on every landing.
It runs `make source` (the patches of `eco/` applied to a copy of the tree), `signoff run signoff/glasseye_chn.toml --only lock,design,bench,coverage,mutants` on that copy (revision 3), the mutant proofs (`formal/run.sh`), the four-state reset run on revision 3 with its rejected copies, the flow through placement (`make ci-place`), `signoff run --early` on the placed database and the floorplan check with its rejected cases, and ends with a pass and fail count.

`make final` builds synthesis of the copy, floorplan, placement with scan stitching, the clock tree, global and detailed routing, the ECO stage and the final database under `build/glasseye_chn/`; `make recover` runs the leakage recovery on it and the stages from extraction to the final database again under `build/glasseye_chn_recover/`; `make spares` places and ties the spare cells on that and runs the same stages under `build/glasseye_chn_spares/`; and `make handoff` streams that build's GDS and writes the hand-off views into `build/glasseye_chn_spares/views/`: a max and a min Liberty model for each corner, the LEF abstract, the netlist, SPEF and GDS, the pin map (`glasseye_chn_pins.csv`), the spare list (`glasseye_chn_spares.csv`), and one plain SDC file for each of `func` and `shift`, written from the final database and read back in OpenSTA at SS, TT and FF (`readback.txt`).
`make signoff` builds the hand-off and then runs `signoff run signoff/glasseye_chn.toml` at `SIGNOFF_CORES` threads (4 by default) beside the project's checks (`scripts/checks.sh`, with their rejected inputs and the spare check), through `scripts/signoff_all.sh`; it fails if either fails, writes its step times to `build/signoff_logs/steps.txt`, and `SIGNOFF_ARGS=--record` passes `--record` to the sign-off, with the rows of `runs/signoff.csv` counted before and after.
The ECO stage mends the last setup, hold and slew misses on the routed database by swapping cells between SLVT, LVT and RVT, so it routes nothing; `ECO=0` takes the routed database to the final stage without it.
Each stage is rebuilt when the content of its inputs changes, not their dates, and `BUILD=build/NAME` keeps a run apart from the main build; `SOURCE=.` builds the tree itself, which is release 1.0.
`make synth HB3_TAPS=N BUILD=build/trialN` synthesizes another tap count.
