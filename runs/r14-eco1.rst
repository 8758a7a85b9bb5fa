Run 14: ECO 1 (revision 2) on release 1.0's routed database
============================================================

Run 14 builds ECO 1 of release 1.0: the patches of ``eco/`` applied to a copy of the tree, synthesised with release 1.0's settings, and taken into release 1.0's ``final.odb`` by the stages of ``eco_flow/`` (``make eco1``, ``make eco1-views``).
Release 1.0's build for it was rebuilt on this machine with ``make final gds views NUM_CORES=8`` from the tree of commit 018e863 (the ECO's files, added uncommitted, change none of release 1.0's stages), in 2 h 21 min; the views it wrote are byte for byte the committed ``views/``.
Every figure below names the attempt that made it.

Estimate before the change
--------------------------

The change is a few compares and a constant, and no register:

* ``queue_overwritten`` and ``burst_overwritten`` compare the symbol's age with 1,537 words in place of 1,536: the same compare of the age's upper bits, with one more term for the low bits.
* ``window_overwritten`` gains the ``window_all_read`` term (the window's last lane and word left), ANDed with the old condition.
* ``ID`` bits 1 and 0 change from 01 to 10 in the register read mux.

Estimate: 30 to 60 cells added, 10 to 30 removed, about 150 nets routed again, no register added.
The targets in ``signoff/glasseye_chn_eco1.toml`` are twice that: at most 120 cells added, 60 removed and 300 nets rerouted, and no cell moved.

The patch
---------

``eco_flow/cones.py`` compared release 1.0's final netlist with the new synthesis register by register (8,935 registers in both, 10,993 endpoint pairs).
Random simulation and z3 proofs found six changed endpoints, as estimated: ``u_drain/burst_bad``, ``queue_overwritten``, ``sram_error`` and ``window_overwritten``, and ``u_reg_file/bus_rdata[0]`` and ``[1]``.
For each, ABC's ``runeco`` computed a difference signal over the old nets, and one gate combines it with the old D input; 6,960 other endpoints that reach a changed module were proved unchanged.
The patch adds 66 cells (all RVT, the weakest drive of each function) and 66 nets, changes the pins of 76 existing nets and removes nothing; z3 proves all six patched endpoints equal to the new synthesis (``build/glasseye_chn_eco1/eco1.patch.report.txt``), in about 70 s.
``tests/eco_cones/run.sh`` plants four faults in the patch (an inverted cut point, a dropped gate, a skipped rewire, swapped combining gates), and the self-check rejected 4 of 4.

The 66 cells were placed at the centroid of their pins and legalised by ``detailed_placement`` with every release cell locked: the largest move from the start point was 1.0 um, no release cell moved, and the new cells lie between x 90.6 and 123.6 um and y 123.8 and 213.7 um, in the drain and register file areas.
Global routing was incremental, and the 142 changed nets (66 new, 76 with new pins) had their wires taken out.

Attempt 1: held wires
---------------------

Detailed routing with the release's wires in place rerouted the whole block (a first pass of 22 minutes in an earlier trial), so ``eco_flow/route.tcl`` holds every net that keeps its wire as special wiring with the same shapes while the router runs, and gives the wires back afterwards.
A round that ends with router violations takes the nets named in them out and routes them in a session of its own.
Attempt 1 routed in two rounds (round 1: 142 nets, 7 violations left after 64 passes, 21 min; round 2: 5 nets, 0 violations), with no antenna violation, and the threshold-voltage ECO stage found nothing to swap (setup 5.6 ps, hold 1.8 ps in its own check).

Its sign-off (``signoff run signoff/glasseye_chn_eco1.toml -j 8``, 23 min) gave SIGNOFF FAIL with 27 checks passed and four failed:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 233 s
           fail shorts: 2 shorts: u_drain/_05538_ to u_symbol_writer/net2582, u_drain/_01241_ to u_drain/_03814_
   FAIL  routing      3 of 7 items passed, 1102 s
           fail rules/Corner_Spacing/M2: 14 ...
           fail rules/Corner_Spacing/M3: 9 ...
           fail rules/Short/M2: 2 ...
   FAIL  drc          3 of 5 items passed, 1324 s
           fail rule/M2.S.6: 13 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for glasseye_chn_eco1: run once with --record, and commit it
   SIGNOFF FAIL glasseye_chn_eco1 (not signed off): 27 passed; failed: routing, drc, lvs, record

Every one of the 25 routing findings lies in the ECO's area and pairs a routed net with a held one: the router judges its new wires against special wiring as it does against the power grid, and does not see corner spacing to it, nor the two shorts.
The router's own checker (``drt::check_drc``) run on the routed database does see them: over the ECO's area it found 23 more corner spacing findings and the 2 shorts than on release 1.0's database.

Everything else passed, among them ``frozen`` (ports, pins, pin order, outline, clock tree and placement unchanged), ``goals`` (66 cells added, 0 removed, 0 resized, 0 moved, 144 nets rerouted), ``equiv`` and ``rtl`` on revision 2, ``bench`` (16 of 16, with ``test=ring_edge``), ``coverage``, ``mutants``, ``gatesim``, ``slack``, ``clocks``, ``ir`` and ``rebuilt`` against the views of attempt 1.
The project's checks on attempt 1's build passed 21 of 22; the one failure was the patch's rejected cases, which could not run because ABC was given a relative scratch folder (fixed in ``eco_flow/cones.py``, and then 4 of 4 rejected).

Timing of attempt 1 against release 1.0 (run 13), worst of setup and output setup, and of hold, in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, run 13
     - setup, attempt 1
     - hold, run 13
     - hold, attempt 1
   * - func SS
     - 5.9
     - 5.6
     - 28.5
     - 28.1
   * - func TT
     - 76.9
     - 77.0
     - 20.2
     - 19.8
   * - func FF
     - 103.1
     - 103.2
     - 1.6
     - 1.7
   * - shift SS
     - 658.3
     - 658.3
     - 28.5
     - 28.1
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

The views of attempt 1 against release 1.0's: the LEF and the pin map are the same files; the six Liberty models differ only in table numbers (1,108 to 1,138 of 1,716 tables each, at most 2.03 ps, on ``scan_out[6]`` at SS, whose driving net gained 0.26 fF of coupling to a rerouted neighbour) and in the area (19,511.986 to 19,518.744 um2), by ``scripts/compare_liberty.py``; the hand-off SDC files differ only in the register clock pin that they name as the mean-arrival reference.

Attempt 2: a rule check after each round
----------------------------------------

``eco_flow/check.tcl`` now runs ``drt::check_drc`` after each round, in a session of its own, over the area of every net routed so far, and compares its findings with a baseline taken in the placement session before any net is routed (121 findings there, none the ECO's).
A finding on a routed net that the baseline lacks sends its nets to the next round.
The checker must not run in the routing session before the router: it loads the design into the router, which then rerouted the whole block.

With the two nets of each finding taken out, the rounds did not converge: the check found 25, 15, 13, 6, 7 and 12 new findings after rounds 2 to 7, each time against the next held neighbour, with 189 nets routed by round 5.
That run was stopped in round 8.
A second run (commit d15905f) also took out the signal nets on the cells within a micron of each finding, so that the router would see the neighbours as its own wires: after the same 25 findings of round 2 it took out 882 nets for round 3, three times the goal of 300 nets rerouted, and was stopped.
``eco_flow/check.tcl`` is back to the two nets of each finding, which is the stage as committed; the ECO is not routed clean.

A third way, planned next at the time, would have kept the release's wires as ordinary wires and had the router repair only around its own violations (``detailed_route -single_step_dr`` and ``drt::step_dr`` with a rip-up mode of its own).
One scratch trial, not part of the flow, loaded ``eco1_groute.odb`` that way (176 s) and ran ``step_dr 7 0 3 8 0 8 0.95 3 true``: its track assignment took every net of the block (409,266 wires), mode 3 worked through the whole block like the router's first pass (737 violations at 50% after 9 minutes), and it was stopped; the other modes have not been tried.
Attempt 3 took another way.

Attempt 3: keep-outs
--------------------

The rounds of attempt 2 spread because every finding released a held net, whose new wire then met the next held neighbour.
Attempt 3 (commit 246b63a) keeps the held nets held: for a finding between a routed net and a held one, only the routed net is taken out, and the next round puts a routing blockage on the finding's layer over its box grown by 0.032 um on each side (``eco_flow/rules.tcl``, ``sort_findings``).
The router keeps its new wire off the blockage, so the new corner or line end lies at least that far from the held shape in x or y, more than the 0.020 um corner spacing and the 0.031 um end-of-line extension of M2 and M3.
The blockages exist only while the router runs and are removed before any database is written.
Two findings are not cleared that way, and take the held net out too: a short, and a routed net that the router reports against a blockage, which then lay across its only way to a pin (that keep-out goes).

Its first build converged in eight rounds (new findings after rounds 2, 5, 7 and 8: 25, 10, 2 and 0; 155 nets routed, 142 of the patch and 13 held nets), and the threshold-voltage stage found nothing to swap.
Its sign-off (``signoff run signoff/glasseye_chn_eco1.toml -j 6``, 29 min) passed 28 checks, ``drc`` among them, and failed two:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 287 s
           fail shorts: 2 shorts: u_drain/_05538_ to u_symbol_writer/net2582, u_drain/_01241_ to u_drain/_03814_
   FAIL  routing      3 of 5 items passed, 1434 s
           fail rules/Short/M2: 2 ...: u_drain/_01241_ and u_drain/_03814_ at 105.811 135.999 um, u_drain/_05538_ and u_symbol_writer/net2582 at 104.794 140.589 um
   SIGNOFF FAIL glasseye_chn_eco1 (not signed off): 28 passed; failed: routing, lvs; not applicable: antenna, levels, faults, record

These are the two shorts of attempt 1, and neither is a wire against a wire.
A probe of ``eco1_groute.odb`` found the new cells ``eco1_g11`` (``XNOR2x1_ASAP7_75t_R``) and ``eco1_g19`` (``XOR2x1_ASAP7_75t_R``) placed under held M2 wires of ``u_drain/_01241_`` and ``u_symbol_writer/net2582``, and these two cells have pins on M2.
The baseline rule check ran after the patch and placement, so it already held both shorts and took them as the release's.
Commit 4ee295c runs the baseline on release 1.0's own database (``eco_flow/baseline.tcl``), over the changed nets' box grown by 10 um, so that what the new cells' shapes meet counts as the ECO's, and a finding that comes back with its keep-out in place takes its held net out too.

Its second build, from commit 4ee295c (``make eco1-route eco1 eco1-views NUM_CORES=8``), found 179 findings on release 1.0 in the grown box, counted the two shorts as new after round 2 (27 new findings), took both pairs of nets out, and converged in nine rounds:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - keep-outs in place
     - result
   * - 1
     - 142
     - 0
     - 3 router violations
   * - 2
     - 5
     - 0
     - 27 new rule check findings (25 corner spacing, 2 shorts)
   * - 3
     - 22
     - 25
     - 14 router violations
   * - 4
     - 13
     - 24
     - 2 router violations
   * - 5
     - 4
     - 22
     - 10 new findings
   * - 6
     - 7
     - 32
     - 2 router violations
   * - 7
     - 3
     - 31
     - 3 new findings
   * - 8
     - 2
     - 34
     - 1 new finding
   * - 9
     - 2
     - 34
     - 0 new findings, no antenna violation

158 nets were routed in all (142 of the patch and 16 held nets), the router rewired no held net, and the threshold-voltage stage found nothing to swap.
Its sign-off (``signoff run signoff/glasseye_chn_eco1.toml -D build=build/glasseye_chn_eco1 -D release=build/glasseye_chn --record -j 7``, 30 min) passed every check:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 146 s
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed, 1497 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glasseye_chn_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check's six items (``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``, ``placement``) each found 0 changes from release 1.0's ``final.odb``, with no ``except`` entry in the configuration.
The goals' figures: 66 cells added (goal: at most 120), 0 removed (at most 60), 0 resized, 0 moved (0), 158 nets rerouted (at most 300); ``bench_input_msps`` 819.1 (at least 819) and ``die_area_um2`` 37,415 (at most 37,420).
The router ended with 0 violations and the sign-off DRC with 0 in the 80 windows that it ran; wire length 385,832 um, 562,233 vias.

Timing of attempt 3's second build against release 1.0 (run 13), from the sign-off's figures, worst of setup and output setup, and of hold, in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, run 13
     - setup, ECO 1
     - hold, run 13
     - hold, ECO 1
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

The project's checks on that build (``RTL_DIR=build/glasseye_chn_eco1/src/rtl UNTREED=build/glasseye_chn/place.odb RELEASE=build/glasseye_chn scripts/checks.sh build/glasseye_chn_eco1``) passed 22 of 22: the scan shift through all nine chains, the four-state reset run, the clock tree and port register arrivals, the floorplan, the flat pair of two abutted copies, the Liberty models against the routed macro, each with its rejected inputs, and the patch's rejected cases (4 of 4), LEF and pin map equality and the Liberty comparison with release 1.0's views (3 of 3 bad inputs rejected).

Its views, committed in ``views_eco1/``, against release 1.0's ``views/``: the LEF and the pin map are the same files; the six Liberty models differ only in table numbers (1,111 to 1,137 of 1,716 tables each, at most 1.55 ps, on ``scan_out[6]`` at SS) and in the area (19,511.986 to 19,518.744 um2), by ``scripts/compare_liberty.py``; the hand-off SDC files differ only in the register clock pin that they name as the mean-arrival reference.
The ECO's 66 cells lie in a box of 23.0 by 79.9 um (95.6 to 118.6 um in x, 128.8 to 208.7 um in y, by a query of the boxes of the cells named ``eco1_*`` in the final database).
``eco1-final-diff.png`` shows what changed in the routed picture: ``make eco1-picture`` runs ``scripts/picture_diff.py`` on the final stage's ``final.png`` of release 1.0 and of the ECO (2,000 x 2,494 pixels each, drawn by the same ``save_image`` call) and draws release 1.0's picture in grey with the changed pixels in red, at half size.
Of the 4,988,000 pixels, 14,997 changed by more than 12 of 255 in a colour channel, all within x 1,050 to 1,387 and y 133 to 1,110 pixels from the top left, which is the upper band above the SRAM row: the new cells and the rerouted nets, in three clusters joined by longer wires.
Another 254,680 pixels, all over the die, changed by 12 or less, which the script counts as the renderer blending overlapping layers in another order; that reading is the script's threshold, not a comparison of shapes.
The picture comes from the build of commit 9d30484 below, whose ``final.png`` is byte for byte that of attempt 3's second build.

A second build of the same commit in a fresh clone beside the workspace (release 1.0's stages built there from commit 978bc56, whose release inputs are the same files, then the ECO stages from 4ee295c) gave the same patch, the same ``eco1_groute.odb`` byte for byte, the same router violation counts in every pass of the nine rounds, the same routed nets and the same keep-outs, but a ``route.odb`` with other bytes: ``next_round`` sorts the nets to take out by their database handles, whose order follows memory addresses, so the wires are destroyed in another order from run to run (``eco1_route_changes.txt`` lists the same lines in another order).
The clone's ``final.def`` is the same file as the first build's, and its eleven views are byte for byte those committed in ``views_eco1/``, so the two builds hold the same wires.
Commit 9d30484 sorts the nets by name in ``next_round``.
A build of it in the workspace (``make eco1-views NUM_CORES=8``, from the ECO's globally routed database of the same inputs) converged in nine rounds again, and wrote the same ``final.def`` (MD5 d77eca8d461c...) and views byte for byte equal to ``views_eco1/``.
The release run's build of commit f2cd28e, whose ECO inputs are the same files (run 15), then wrote the same ``eco1_groute.odb``, the same ``route.odb`` (MD5 ebb06c1dd1f5...) and the same ``final.def``, ``final.png`` and views as this build, so with the nets sorted by name the routed database repeats byte for byte.

Open
----

Nothing for ECO 1 itself: release 1.1's clean-checkout run and its release sign-off are run 15 (:doc:`r15-release-1.1`).
