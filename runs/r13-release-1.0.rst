Run 13: release 1.0
===================

Run 13 is the release run of commit c50b8a7, which is release 1.0.
It is ``make signoff NUM_CORES=8`` in a fresh clone of that commit, with ``build`` linked to an empty folder, followed by ``signoff run signoff/glasseye_chn.toml --release`` on its build.
No design, flow or constraint file changed from run 12's commit f9e44e5 to c50b8a7; the later commits add the hand-off views (``flow/views_sdc.tcl``, ``flow/readback.tcl``, ``flow/pin_map.tcl`` and their ``make views`` steps), the committed ``views/`` with their ``[[rebuilt]]`` entries, the drop map script, records and documents.

make signoff
------------

``make signoff`` took 173.5 min at 8 threads, from the empty build to the end of the project's checks (run 12: 158.5 min).
It ran the flow to the final database, the GDS and the views, then ``signoff run signoff/glasseye_chn.toml`` and ``scripts/checks.sh``.

Every stage from synthesis to the final database repeated run 12 exactly: the synthesised netlist and the floorplan, placement, clock tree, routed and final databases have the same MD5 sums as run 12's, and the stage logs differ only in their times and memory figures.
The final netlist is the same file, and the SPEF differs only in its ``*DATE`` line.
The GDS has the same 8,324,513 records as run 12's and differs only in the dates of the library and structure headers (``BGNLIB``, ``BGNSTR``), compared record by record.
The views built in the run are byte for byte the files committed under ``views/``.

The sign-off gave SIGNOFF PASS with 29 checks passed and five not applicable (lock, frozen, antenna, levels, faults).
``rebuilt`` passed 11 of 11 items, so the committed LEF, Liberty models, hand-off SDC files, pin map and read-back equal the fresh build, and ``record`` passed 16 of 16 items against ``runs/signoff.csv``.
The lock check had no lock folder beside the clone.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        36 of 36 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 392 s
   PASS  ir           2 of 2 items passed, 711 s
   PASS  drc          3 of 3 items passed, 776 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS glasseye_chn: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The project's checks passed 17 of 17, each with its rejected inputs.

release sign-off
----------------

``signoff run signoff/glasseye_chn.toml --release --out`` to a folder of its own was then run on run 13's build from the project's workspace at the same commit, with ``build`` linked to that build for the run, so that the lock was compared too.
It took about 12 min and gave SIGNOFF PASS with 30 checks passed and four not applicable (frozen, antenna, levels, faults):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  bench        15 of 15 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 736 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_input_msps=819.1 synth_cells=52557 die_area_um2=37415 core_area_um2=36578 cell_area_um2=8428 wire_length_um=3.8518e+05 power_mw=59.396 period_ns=0.889 setup_slack_ns=0.005946 hold_slack_ns=0.00164 timed_endpoints=48449 exceptions=11 excepted_endpoints=490 max_delays_ns=4.889
   SIGNOFF PASS glasseye_chn: 30 passed; not applicable: frozen, antenna, levels, faults

At a release, coverage and mutants count only the ``design.json`` runs: 99.7% of lines and 94.6% of branches, 27 of 30 mutants (90.0%) and 19 of 20 in control logic (95.0%).

Figures
-------

Every figure of the sign-off's report equals run 12's, except the bench's simulation time (22.9 s against 20.3 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
   * - setup, worst of both modes and every corner
     - +5.9 ps at SS in ``func`` (``u_drain/sram_macro[1]`` into ``read_word[86]``)
   * - hold, worst of both modes and every corner
     - +1.6 ps at FF in ``func`` (``chain_in_q[3]``); ``shift`` +8.4 ps at FF
   * - clock insertion and skew of ``clk`` at SS (``scripts/check_clock_tree.tcl``)
     - 255.2 ps and 67.3 ps; ``cfg_clk`` 56.9 ps and 5.3 ps
   * - chain registers against the mean arrival (SS 251.1 ps, FF 161.7 ps)
     - -4.7 to -3.4 ps at SS, +0.2 to +1.7 ps at FF
   * - clock slew at TT
     - 43.5 ps
   * - port register skew of ``clk`` against the mean (sign-off ``clocks``)
     - ``func``: 19.9 ps at SS, 15.1 ps at TT, 13.4 ps at FF over 438 port registers, at most 44.45 ps; ``shift``: 35.5 ps at SS over 8,852 registers, at most 500 ps
   * - static drop
     - 5.4 mV (0.85%) on VSS and 4.8 mV (0.76%) on VDD, at the context table
   * - power in the workload at SS
     - 59.4 mW, of which the SRAMs 36.7 mW
   * - cells
     - 49,195 logic cells (sign-off), 52,557 at synthesis, 54,821 standard cells routed other than taps, fill, decaps and end caps; 8,935 registers
   * - SLVT share, utilization
     - 23.0% of 54,821 cells, 54.0% of 36,578 um2 of core
   * - routing
     - M2 to M7, 385,177 um of wire, 561,082 vias, 0 router violations, 0 sign-off DRC violations
   * - bench, coverage, mutants
     - 819.1 samples/us; 99.7% of lines and 94.8% of branches; 28 of 30 mutants and 20 of 20 in control logic
   * - two abutted copies, 80 ps of skew (``scripts/flat_pair.tcl``)
     - hold +50.0 ps at FF, setup +310.8 ps at SS
   * - Liberty models against the routed macro (``scripts/compare_views.tcl``)
     - within 8.3 ps (SS), 4.4 ps (TT) and 3.4 ps (FF)

Hand-off constraints read back
------------------------------

``views/readback.txt`` of the run, which is the committed file: each mode's hand-off SDC read in a fresh OpenSTA session with ``final.v`` and ``final.spef`` at each corner, beside the sign-off's worst slacks of the same run.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, read back (ps)
     - setup, sign-off (ps)
     - hold, read back (ps)
     - hold, sign-off (ps)
   * - func SS
     - 5.95
     - 5.9
     - 28.53
     - 28.5
   * - func TT
     - 76.79
     - 76.9
     - 20.15
     - 20.2
   * - func FF
     - 102.79
     - 103.1
     - 1.71
     - 1.6
   * - shift SS
     - 658.32
     - 658.3
     - 28.53
     - 28.5
   * - shift TT
     - 724.03
     - 724.0
     - 20.15
     - 20.2
   * - shift FF
     - 762.11
     - 762.1
     - 8.43
     - 8.4

The read-back differs from the sign-off by at most 0.3 ps (func FF setup), where the sign-off reads the clock latency of the mean-arrival reference that the hand-off SDC keeps as a register clock pin.

``release-1.0-final.png`` is the flow's ``final.png`` of run 13, scaled to 802 x 1000 pixels in 256 colours with ImageMagick's ``convert``.
