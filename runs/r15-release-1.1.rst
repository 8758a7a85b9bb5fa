Run 15: release 1.1
===================

Run 15 is the release run of commit f2cd28e, which is release 1.1: ECO 1 (revision 2, run 14) of release 1.0.
It is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit beside the project's workspace, with ``build`` linked to an empty folder, followed by ``signoff run --release`` on both configurations of its build.
From release 1.0's commit c50b8a7 to f2cd28e, the frozen ``rtl/``, ``tb/``, ``flow/`` and ``signoff/glasseye_chn.toml`` did not change; the later commits add ``eco/``, ``eco_flow/``, ``signoff/glasseye_chn_eco1.toml``, ``views_eco1/``, the ECO's make targets and checks, records and documents.

make signoff
------------

``make signoff`` took 260.8 min at 8 threads, from the empty build to the end of the project's checks on both final databases:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 1.0: synthesis to the final database, GDS and views
     - 145 min (22:44 to 01:10)
   * - ECO 1: patched copy, synthesis, gate patch, placement, nine routing rounds, extraction, final database, GDS and views
     - 67 min (01:10 to 02:17)
   * - ``signoff run signoff/glasseye_chn.toml --record``
     - 10 min
   * - ``scripts/checks.sh`` on release 1.0's build
     - 15 min
   * - ``signoff run signoff/glasseye_chn_eco1.toml --record``
     - 8 min
   * - ``scripts/checks.sh`` on ECO 1's build, with ``RELEASE`` set
     - 16 min

Release 1.0's stages repeated run 13: the synthesised netlist and the floorplan, placement, clock tree, routed and final databases and the final netlist have the same MD5 sums as the workspace build of the same inputs, whose final database is run 13's, and the eleven views built in the run are byte for byte the files committed under ``views/``.
The globally routed database ``groute.odb`` alone differs from the workspace's in its bytes (60,820,655 against 60,820,627), while the global router's log lines other than its run time are the same and the routed database built from it is the same file; this was not traced further.

ECO 1's stages repeated the workspace build of commit 9d30484 (run 14): the same gate patch, the same ``eco1_groute.odb`` (MD5 732b68861aff...), the same nine routing rounds (0 new rule check findings after round 9), the same ``route.odb`` (MD5 ebb06c1dd1f5...), ``final.def`` (MD5 d77eca8d461c...) and ``final.png``, and eleven views byte for byte equal to those committed under ``views_eco1/``.

Both sign-offs gave SIGNOFF PASS, and wrote their figures to ``runs/signoff.csv``, whose content came out the same as the committed file's (14 figures for each configuration):

.. code-block:: text

   SIGNOFF PASS glasseye_chn: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS glasseye_chn_eco1: 30 passed; not applicable: antenna, levels, faults, record

The lock was compared in both (2 of 2 and 1 of 1 items), since the clone stood beside the lock folder.
``rebuilt`` passed 11 of 11 items in each, so the views of both folders equal the fresh build.
ECO 1's ``frozen`` passed 6 of 6 items (ports, pins, pin order, outline, clock tree and placement, each with 0 changes from release 1.0's ``final.odb``) and its ``goals`` 6 of 6: 66 cells added (at most 120), 0 removed (at most 60), 0 moved (0), 158 nets rerouted (at most 300), 819.1 samples/us (at least 819) and a die of 37,415 um2 (at most 37,420).

The project's checks passed 17 of 17 on release 1.0's build and 22 of 22 on ECO 1's, each with its rejected inputs; ``make signoff`` ended with ``release 1.0: signoff 0, checks 0; ECO 1: signoff 0, checks 0`` and exit code 0.

release sign-off
----------------

``signoff run --release`` was then run on run 15's build for each configuration, from the clone at the same commit, each with ``-j 7`` and ``--out`` to a folder of its own, side by side (both 03:07 to 03:26):

.. code-block:: text

   signoff run signoff/glasseye_chn_eco1.toml -D build=build/glasseye_chn_eco1 -D release=build/glasseye_chn --release -j 7 --out build/signoff/release_eco1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 157 s
   PASS  bench        16 of 16 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_input_msps=819.1 synth_cells=52955 die_area_um2=37415 core_area_um2=36578 cell_area_um2=8434.8 wire_length_um=3.8583e+05 power_mw=59.399 period_ns=0.889 setup_slack_ns=0.005682 hold_slack_ns=0.001987 timed_endpoints=48449 exceptions=11 excepted_endpoints=490 max_delays_ns=4.889
   SIGNOFF PASS glasseye_chn_eco1: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/glasseye_chn.toml -D build=build/glasseye_chn --release -j 7 --out build/signoff/release_glasseye_chn
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_input_msps=819.1 synth_cells=52557 die_area_um2=37415 core_area_um2=36578 cell_area_um2=8428 wire_length_um=3.8518e+05 power_mw=59.396 period_ns=0.889 setup_slack_ns=0.005946 hold_slack_ns=0.00164 timed_endpoints=48449 exceptions=11 excepted_endpoints=490 max_delays_ns=4.889
   SIGNOFF PASS glasseye_chn: 30 passed; not applicable: frozen, antenna, levels, faults

Both met every release bar, and ``record`` matched 16 of 16 figures of each against ``runs/signoff.csv``, so release 1.0's configuration, views and record pass unchanged beside release 1.1's.
At the release bars, coverage and mutants count only the design's own bench runs, on revision 2 for ECO 1 and on revision 1 for release 1.0: 99.7% of lines (952 of 955) and 94.6% of branches (474 of 501) in each, and 27 of 30 mutants (90.0%, at least 85) and 19 of 20 in control logic (95.0%, at least 70) in each.
The drc check ran the deck on 80 of the die's 396 windows in each, as in every sign-off of this project.

Before the release run, the same ``--release`` run of the ECO configuration on the workspace's builds (release 1.0's, whose final database is the same file as run 15's, and ECO 1's built from commit 9d30484, ``-j 6``, 00:04 to 00:35) had also given SIGNOFF PASS with 31 checks and ``record`` 16 of 16; it is not the release's evidence, which is the run above.

Figures of release 1.1
----------------------

From ECO 1's sign-off in run 15 (``build/signoff/glasseye_chn_eco1/report.json``) and the project's checks on its build, beside release 1.0's from run 13; run 15's release 1.0 figures are run 13's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run 13
     - release 1.1, run 15
   * - setup, worst of both modes and every corner
     - +5.9 ps at SS in ``func``
     - +5.7 ps at SS in ``func`` (``u_drain/sram_macro[1]`` into ``read_word[86]``)
   * - hold, worst of both modes and every corner
     - +1.6 ps at FF in ``func``; ``shift`` +8.4 ps at FF
     - +2.0 ps at FF in ``func`` (``chain_in_q[3]``); ``shift`` +8.4 ps at FF
   * - clock insertion and skew of ``clk`` at SS (``scripts/check_clock_tree.tcl``)
     - 255.2 ps and 67.3 ps; ``cfg_clk`` 56.9 ps and 5.3 ps
     - 255.3 ps and 67.3 ps; ``cfg_clk`` 56.9 ps and 5.3 ps
   * - chain registers against the mean arrival
     - -4.7 to -3.4 ps at SS, +0.2 to +1.7 ps at FF
     - -4.9 to -3.5 ps at SS, +0.1 to +1.6 ps at FF (means 251.3 ps and 161.9 ps)
   * - clock slew at TT
     - 43.5 ps
     - 43.5 ps
   * - port register skew of ``clk`` against the mean (sign-off ``clocks``, ``func``)
     - 19.9 ps at SS, 15.1 ps at TT, 13.4 ps at FF, at most 44.45 ps
     - 20.0 ps at SS, 15.1 ps at TT, 13.2 ps at FF
   * - static drop
     - 5.4 mV (0.85%) on VSS and 4.8 mV (0.76%) on VDD
     - 5.4 mV (0.85%) on VSS and 4.8 mV (0.76%) on VDD, at the context table
   * - power in the workload at SS
     - 59.4 mW, of which the SRAMs 36.7 mW
     - 59.4 mW, of which the SRAMs 36.7 mW
   * - cells
     - 49,195 logic cells (sign-off), 52,557 at synthesis, 54,821 standard cells routed
     - 49,577 logic cells (sign-off), 52,955 at the ECO's synthesis, 54,887 standard cells routed; 8,935 registers
   * - SLVT share, utilization
     - 23.0% of 54,821 cells, 54.0% of 36,578 um2
     - 23.0% of 54,887 cells, 54.0% of 36,578 um2 (``scripts/check_floorplan.tcl``)
   * - routing
     - 385,177 um of wire, 561,082 vias, 0 violations
     - 385,832 um of wire, 562,233 vias, 0 router violations, 0 sign-off DRC violations in the 80 windows run
   * - worst slew and capacitance
     - 284.5 ps at FF
     - 284.5 ps at FF (limit 320 ps), 12.8 fF (limit 23.04 fF)
   * - bench, coverage and mutants at the release bars
     - 819.1 samples/us; 99.7% of lines, 94.6% of branches, 27 of 30 mutants and 19 of 20 in control logic
     - 819.1 samples/us with 16 bench runs; 99.7% of lines, 94.6% of branches, 27 of 30 mutants and 19 of 20 in control logic, on revision 2
   * - two abutted copies, 80 ps of skew (``scripts/flat_pair.tcl``)
     - hold +50.0 ps at FF, setup +310.8 ps at SS
     - hold +50.0 ps at FF, setup +310.8 ps at SS
   * - Liberty models against the routed macro (``scripts/compare_views.tcl``)
     - within 8.3 ps (SS), 4.4 ps (TT), 3.4 ps (FF)
     - within 8.3 ps (SS), 4.4 ps (TT), 3.4 ps (FF)
   * - ECO 1's views against release 1.0's (``scripts/compare_liberty.py``)
     -
     - LEF and pin map equal; Liberty tables within 1.55 ps (``scan_out[6]`` at SS); area 19,511.986 to 19,518.744 um2

Timing by mode and corner, worst of setup and output setup, and of hold, in ps (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, run 13
     - setup, run 15
     - hold, run 13
     - hold, run 15
   * - func SS
     - 5.9
     - 5.7
     - 28.5
     - 28.2
   * - func TT
     - 76.9
     - 77.0
     - 20.2
     - 19.8
   * - func FF
     - 103.1
     - 102.9
     - 1.6
     - 2.0
   * - shift SS
     - 658.3
     - 658.3
     - 28.5
     - 28.2
   * - shift TT
     - 724.0
     - 724.0
     - 20.2
     - 19.8
   * - shift FF
     - 762.1
     - 762.1
     - 8.4
     - 8.4

``views_eco1/readback.txt``, the committed file that run 15 built again, reads the hand-off SDC back within 0.2 ps of these (func FF hold 1.81 ps).

The ECO's changes to the routed picture are ``eco1-final-diff.png`` (``make eco1-picture``), made from the workspace build of 9d30484, whose ``final.png`` is byte for byte run 15's.
