# glasseye-CHN

glasseye-CHN is the upstream OFDMA channelizer of a DOCSIS 4.0 cable termination chip.
Each instance takes one channel off the 819.2 Msps wideband bus, mixes it to baseband with a 32-bit NCO, decimates it by eight through three halfband filters, and hands symbol bodies and ranging windows to the shared FFT engine.
It is hardened as one flat macro, `glasseye_chn`, on ASAP7 at 1.125 GHz with eight 256x128 SRAMs and one 64x28 SRAM, and the chip abuts six copies in a row on each upstream port.

![routed layout](runs/run11-final.png)

The picture is run 11, routed on M2 to M7: the SRAM row of four facing pairs with blocked channels, the datapath band above it and the drain band below.

## Status

The design is **not signed off**.
Run 11 built the whole flow, the ECO stage included, by `make signoff` from a clean checkout of commit 2410536, and was judged in both modes at SS, TT and FF with the project's checks (17 of 17 passed).
Run 11b took its routed database through the ECO stage of commit 568b1cc, which adds setup repair by threshold-voltage swaps, and then the final stage, GDS, views and checks again (`make signoff` in the same clone, which reran only the stages from the ECO on).
The recorded sign-off of run 11b (`runs/signoff.csv`) gives SIGNOFF OPEN: 27 checks pass, and the one open item is hold at FF in func, -11.0 ps on 12 chain inputs into the chain register (`signoff/pending`).
Setup passes in both modes at every corner (+7.5 ps at SS), and the electrical limits, the clock checks (clock slew 48.4 ps at TT) and the RTL comparison now pass.
See `runs/r11-tree-branch-and-swap-eco.rst`.

Closed: the RTL and its bench, the RTL comparison of the frozen RTL, scan stitching and the shift simulation, the clock tree, routing to GDS, the ECO stage, `make signoff` from a clean checkout, the Liberty models against the routed macro, the project's own checks with their rejected inputs, coverage in CI, the recorded sign-off figures.
Open: hold at FF on the chain inputs (the clock of the chain register arrives 42 ps after the mean at FF, and the port hold repair at global routing took out or shrank its cells there on readings from stale parasitics; `flow/groute.tcl` now judges those cells on placement parasitics, which in a trial at global routing on run 11's tree took hold from -2.8 to +12.0 ps with setup unchanged, and no routed run has carried it yet), and static IR drop at 2.37% against the 1.5% planned for the block (within the 3% limit; the worst point is the context table SRAM at the north-east corner).

The figures below come from run 11b (commit 2410536 to routing, 568b1cc from the ECO on); the flow at a717f90 and later differs from them in the port hold estimate at global routing and in comments. `runs/index.rst` lists every run with its commit.

## RTL freeze

The RTL was frozen at commit c735c56.
Commit 468f6da changed it for the sign-off RTL comparison of run 9, which could not pair registers that hold fixed bits; the two RTLs were proved equal.
A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit.
The floorplan derives the die from 53% utilization of the scan netlist with its macros: 171.504 um wide and 218.160 um high, 37,415 um2 (aspect 1.27).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | +7.5 ps worst setup slack over both modes and every corner, extracted | run 11b sign-off |
| hold | every mode and corner | -11.0 ps in func at FF on 12 chain inputs; shift +4.8 ps at FF; every other mode and corner met | run 11b sign-off |
| register-port clock | 4 ns | met | run 11b sign-off |
| scan shift | 10 ns | setup and hold met; all nine chains shift in simulation | run 11b sign-off, `scripts/scan_shift.sh` |
| throughput | 819.2 Msps | 819.1 samples/us accepted, every output checked (goal 819.0) | bench `test=workload` |
| chain ports | 320 ps each way (544 ps set, see the specification) | hold -11.0 ps at FF against the block's budget, as above; two abutted copies with 80 ps of skew: hold +52.7 ps at FF, setup +223.2 ps at SS | run 11b sign-off, `scripts/flat_pair.tcl` |
| FFT port, descriptor, register port | 580 ps, 400 ps, 1.8 ns | met | run 11b sign-off |
| clock insertion and skew | at most 350 ps and 80 ps | clk 246.6 ps and 63.3 ps over every register and SRAM clock pin, at SS | run 11b, `scripts/check_clock_tree.tcl` |
| clock slew | 60 ps at TT | 48.4 ps | run 11b sign-off |
| SLVT share | at most 35% of cells | 23.0% of 54,819 cells, routed | run 11b, `scripts/check_floorplan.tcl` |
| utilization and aspect | 53%, height 1.0 to 1.3 times width | 54.0% routed, 171.504 x 218.160 um (1.27) | run 11b |
| routing layers | M1 to M7 | routed on M2 to M7 with M1 pin access, no overflow, 0 router violations; sign-off routing, DRC and LVS pass | run 11b |
| electrical limits | Liberty's and the constraints' slew and capacitance | 0 pins over; worst slew 305.8 ps against 320 at SS | run 11b sign-off |
| static IR drop | 3% per rail (1.5% planned for the block) | 2.37% (14.9 mV) at the context table SRAM with the workload's activity, fed over the M7 pins | run 11b sign-off |
| power | not specified | 59.4 mW in the workload at SS, of which the SRAMs 36.7 mW | run 11b sign-off |
| Liberty against the routed macro | within 10 ps at SS, TT and FF | within 7.2 ps (SS), 4.5 ps (TT), 4.0 ps (FF), with a max and a min library a corner | run 11b, `scripts/compare_views.tcl` |
| size | about 50,000 placed cells, `HB3_TAPS` 43 to 63 | 49,195 logic cells placed with `HB3_TAPS = 43`, counted by `scripts/check_floorplan.tcl` over the standard cells other than taps, fill, decaps and end caps (52,557 cells at synthesis; sign-off's size check holds synthesized cells to 1.5 times the locked limits' basis of 100,000, which is not the planned size) | run 11b |

## Repository

| folder | contents |
|---|---|
| `doc/` | specification with floorplan and clocking, interface, design review, integration notes, verification, generated tables |
| `rtl/` | Verilog, one module per file; `glasseye_tables.vh` is generated by `scripts/make_tables.py` |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `flow/` | ORFS configuration, the project's own Tcl stages, and the constraints by mode in `flow/constraints/` |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | table generator, the scan shift and reset runs, the floorplan, clock tree and two-copy timing checks, and `checks.sh`, which runs them |
| `tests/` | bad inputs on which the project's own checks must fail |
| `runs/` | the runs table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this design, and Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog and KLayout.
The project writes no copy, wrapper or test of the sign-off checks.

## Test command

The test command is `.ci/run`, which CI runs on every landing.
It runs `signoff run signoff/glasseye_chn.toml --only lock,design,bench,coverage,mutants`, the four-state reset run with its rejected copies, the flow through placement (`make ci-place`), `signoff run --early` on the placed database and the floorplan check with its rejected cases, and ends with a pass and fail count.

`make final` builds synthesis, floorplan, placement with scan stitching, the clock tree, global and detailed routing, the ECO stage and the final database under `build/glasseye_chn/`; `make gds` streams the GDS and `make views` writes the hand-off views (a Liberty model for each corner, the LEF abstract, netlist, SPEF, constraints and GDS) into `build/glasseye_chn/views/`.
`make signoff` builds the GDS and the views, runs `signoff run signoff/glasseye_chn.toml` and then `scripts/checks.sh`, the project's own checks with their rejected inputs.
The ECO stage mends the last setup, hold and slew misses on the routed database by swapping cells between SLVT, LVT and RVT, so it routes nothing; `ECO=0` takes the routed database to the final stage without it.
Each stage is rebuilt when the content of its inputs changes, not their dates, and `BUILD=build/NAME` keeps a run apart from the main build.
`make synth HB3_TAPS=N BUILD=build/trialN` synthesizes another tap count.
