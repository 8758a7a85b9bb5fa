# glasseye-CHN

glasseye-CHN is the upstream OFDMA channelizer of a DOCSIS 4.0 cable termination chip.
Each instance takes one channel off the 819.2 Msps wideband bus, mixes it to baseband with a 32-bit NCO, decimates it by eight through three halfband filters, and hands symbol bodies and ranging windows to the shared FFT engine.
It is hardened as one flat macro, `glasseye_chn`, on ASAP7 at 1.125 GHz with eight 256x128 SRAMs and one 64x28 SRAM, and the chip abuts six copies in a row on each upstream port.

![routed layout](runs/run9-final.png)

The picture is run 9, routed on M2 to M7: the SRAM row of four facing pairs with blocked channels, the datapath band above it and the drain band below.

## Status

The design is **not signed off**.
Run 9 built the whole flow by `make signoff` from a clean checkout of commit 7053112 and was judged in both modes at SS, TT and FF (`runs/r09-clean-checkout.rst`).
Its ECO stage stopped in detailed routing, so the final stage and sign-off were run on the routed database without it (`make signoff ECO=0`, commit 791284e on top).
Sign-off passed 19 checks, among them bench, gate-level bench, equivalence, crossings, setup at every corner, power, IR drop, routing, DRC and LVS.
The open items stand in `signoff/pending` with their figures and causes: hold at FF (-12.2 ps in func, -14.7 ps in shift from `rst_n`), 13 pins over the slew limit, clock slew at TT on 5 pins, the RTL comparison, and the record.
The RTL comparison's 68 registers read registers whose content is fixed, and commit 468f6da changes the RTL to register only the data bits; run 10 carried that change into layout with the ECO stage's fix and stopped in the ECO's routing when the session's runs ended.

Closed: the RTL and its bench, the Liberty models against the routed macro (within 6.4 ps at every corner on run 9's database), scan stitching and the shift simulation, the clock tree stage, routing to GDS, `make signoff ECO=0` from a clean checkout, the project's own checks with their rejected inputs, coverage in CI.
Open: the misses above, the ECO stage's routing and with it a whole `make signoff` from a clean checkout, static IR drop at 2.37% against the 1.5% planned for the block (within the 3% limit), and a recorded sign-off run.

The figures below come from run 9 (commit 7053112 for the flow to routing, 791284e for its final stage), and from run 4 where the table says so. `runs/index.rst` lists every run with its commit.

## RTL freeze

The RTL was frozen at commit c735c56.
Commit 468f6da changed it for the sign-off RTL comparison of run 9, which could not pair registers that hold fixed bits; the two RTLs were proved equal.
A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit.
The floorplan derives the die from 53% utilization of the scan netlist with its macros: 171.504 um wide and 218.160 um high, 37,415 um2 (aspect 1.27).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | +15.0 ps worst setup slack over both modes and every corner, extracted | run 9 sign-off |
| hold | every mode and corner | -12.2 ps in func at FF on 28 endpoints, -14.7 ps in shift at FF (`rst_n`), without the ECO | run 9 sign-off |
| register-port clock | 4 ns | met | run 9 sign-off |
| scan shift | 10 ns | setup met; hold as above; all nine chains shift in simulation | run 9 |
| throughput | 819.2 Msps | 819.1 samples/us accepted, every output checked (goal 819.0) | bench `test=workload` |
| chain ports | 320 ps each way (544 ps set, see the specification) | met in each copy; two abutted copies with 80 ps of skew: hold +38.7 ps at FF, setup +299.7 ps at SS | run 9 sign-off, `scripts/flat_pair.tcl` |
| FFT port, descriptor, register port | 580 ps, 400 ps, 1.8 ns | met | run 9 sign-off |
| clock insertion and skew | at most 350 ps and 80 ps | clk 265.2 ps and 65.2 ps over every register and SRAM clock pin, at SS | run 9, `scripts/check_clock_tree.tcl` |
| clock slew | 60 ps at TT | 61.9 ps on 5 of 8,935 clock pins | run 9 sign-off |
| SLVT share | at most 35% of cells | 25.8% of 54,093 cells, routed | run 9 |
| utilization and aspect | 53%, height 1.0 to 1.3 times width | 53.9% routed, 171.504 x 218.160 um (1.27) | run 9 |
| routing layers | M1 to M7 | routed on M2 to M7 with M1 pin access, no overflow, 0 router violations; sign-off routing, DRC and LVS pass | run 9 |
| static IR drop | 3% per rail (1.5% planned for the block) | 2.37% (14.9 mV) with the workload's activity, fed over the M7 pins | run 9 sign-off |
| power | not specified | 59.4 mW in the workload at SS, of which the SRAMs 36.7 mW | run 9 sign-off |
| Liberty against the routed macro | within 10 ps at SS, TT and FF | within 6.4 ps: setup 5.7, hold 3.5, clock-to-output 6.4 ps at worst, with a max and a min library a corner | run 9's database, `flow/views.tcl` of commit 1777b04, `scripts/compare_views.tcl` |
| size | about 50,000 placed cells, `HB3_TAPS` 43 to 63 | 52,400 cells at synthesis, 49,054 logic cells placed (taps and fill aside) with `HB3_TAPS = 43` | run 9 |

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
`ECO=0` takes the routed database to the final stage without the ECO.
Each stage is rebuilt when the content of its inputs changes, not their dates, and `BUILD=build/NAME` keeps a run apart from the main build.
`make synth HB3_TAPS=N BUILD=build/trialN` synthesizes another tap count.
