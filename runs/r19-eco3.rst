Run 19: ECO 3, spare cells
==========================

ECO 3 adds a population of spare cells to release 1.2's routed database, so that a later logic fix can be a change of metal alone.
Run 19 is its build in the workspace: ``make eco3-route NUM_CORES=8`` on release 1.2's build of run 18, then the release's extraction, ECO, final, GDS and view stages on it, the sign-off ``signoff/glasseye_chn_eco3.toml -j 4 --record`` and the project's checks.
The spare stage is at commit 891aec7, and the constraint read that lets the spares' tied clock pins through (``flow/read_constraints.tcl``) at bbf4657.

Measurements before the change
------------------------------

``eco_flow/spares.tcl`` measures release 1.2's ``final.odb`` before it changes anything (``reports/spare_measure.txt``).
Fill and decaps count as free sites, and a run of 26 free sites is the widest spare (``SDFHx2``).
The SRAM row has no rows at all, since its channels are blocked or too narrow.

.. list-table:: Free sites by region
   :header-rows: 1

   * - region
     - sites
     - free
     - free area (um2)
     - runs of 26 sites or more
     - utilization
   * - datapath band (above the SRAM row)
     - 1,148,784
     - 661,810
     - 9,649.2
     - 4,488
     - 42.4%
   * - context table corner (within 15 um of the 64x28 SRAM)
     - 33,936
     - 33,579
     - 489.6
     - 111
     - 1.1%
   * - drain band (below the SRAM row)
     - 288,512
     - 192,565
     - 2,807.6
     - 921
     - 33.3%

.. list-table:: Logic cells by unit and kind
   :header-rows: 1

   * - unit
     - inverters and buffers
     - NAND and NOR
     - AOI and OAI
     - XOR and XNOR
     - flops
     - clock gates
     - other
     - ties
     - total
   * - clock tree
     - 1,253
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,253
   * - top level (port and repair buffers)
     - 1,915
     - 10
     - 7
     - 3
     - 0
     - 0
     - 34
     - 0
     - 1,969
   * - ``u_chain_reg``
     - 163
     - 0
     - 0
     - 0
     - 130
     - 0
     - 1
     - 0
     - 294
   * - ``u_drain``
     - 2,155
     - 1,552
     - 464
     - 2,283
     - 2,291
     - 98
     - 6,699
     - 0
     - 15,542
   * - ``u_hb1``
     - 604
     - 204
     - 116
     - 734
     - 736
     - 40
     - 954
     - 0
     - 3,388
   * - ``u_hb2``
     - 1,238
     - 312
     - 134
     - 1,267
     - 1,235
     - 62
     - 1,382
     - 1
     - 5,631
   * - ``u_hb3``
     - 1,641
     - 830
     - 378
     - 1,964
     - 1,938
     - 88
     - 3,248
     - 4
     - 10,091
   * - ``u_mixer``
     - 586
     - 214
     - 105
     - 1,739
     - 494
     - 18
     - 1,574
     - 0
     - 4,730
   * - ``u_nco``
     - 701
     - 404
     - 238
     - 626
     - 663
     - 28
     - 2,258
     - 0
     - 4,918
   * - ``u_ranging``
     - 474
     - 738
     - 60
     - 77
     - 621
     - 0
     - 1,114
     - 3
     - 3,087
   * - ``u_reg_file``
     - 216
     - 248
     - 76
     - 49
     - 297
     - 0
     - 664
     - 0
     - 1,550
   * - ``u_reg_port``
     - 174
     - 47
     - 33
     - 0
     - 164
     - 0
     - 246
     - 0
     - 664
   * - ``u_symbol_writer``
     - 361
     - 305
     - 60
     - 93
     - 362
     - 0
     - 578
     - 0
     - 1,759
   * - the two reset synchronisers
     - 3
     - 2
     - 0
     - 0
     - 4
     - 0
     - 2
     - 0
     - 11
   * - all
     - 11,484
     - 4,866
     - 1,671
     - 8,835
     - 8,935
     - 334
     - 18,754
     - 8
     - 54,887

The plan
--------

A late fix in this design changes a few gates of a cone, inverts a polarity, buffers a load, delays a hold path or adds a register, so one cluster holds 17 spares: two ``INVx2`` and one ``INVx4``, a ``BUFx2`` and a ``BUFx4``, two ``NAND2x1`` and two ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and ``OAI22x1``, an ``XOR2x2`` and an ``XNOR2x2``, a scan flop ``SDFHx2`` and a plain flop ``DFFHQNx1``, with two ``TIELOx1`` tie cells (``eco_flow/spare_recipe.tcl``).
The strong inverter and buffer are SLVT, for a fix on a path with a few picoseconds of slack; the weak buffer is RVT, as delay for a hold fix; the gates and flops are LVT.
``XOR2x2`` and ``XNOR2x2`` are the sizes with their pins on M1, and every flop has obstructions on M2.

The clusters follow the logic: a lattice of 8 by 10 points over the core, one cluster at the centroid of the cells nearest each lattice point, and the clusters that serve fewest cells dropped while every cell keeps a cluster within 18 um.
That gives 44 clusters, serving 4 to 2,126 cells (median 1,419), with every logic cell within 17.3 um of a cluster's planned centre.
The bound that the project's check holds is 20 um, 2 um more for a cluster's spread around its centre: a fix that takes a spare from 20 um away adds about 3.5 fF of M2 or M3.
836 cells (44 x 19) are 1.52% of release 1.2's 54,887.

The spares' leakage at SS and 100 C, from the slow libraries in the stage's own session, is 18.0 uW, of which the 44 ``BUFx4`` and 44 ``INVx4`` in SLVT take 11.5 uW (``reports/spare_leakage.txt``).
The goals allow twice that: leakage at most 1.9189 + 0.0360 = 1.9549 mW and power at most 57.2774 + 0.0360 = 57.3134 mW.
``cells_added`` is at most 836 and ``nets_rerouted`` at most the 88 tie nets.

Placement and routing
---------------------

Every cell of the release keeps its place: the fill and decaps come out, each cluster's tie cells go on the free sites nearest its centre, then its spares, widest first.
A site is refused where release signal wiring on M1, V1 or M2 meets the master's shapes within the spacing margins, where a wire on the next M2 track ends diagonally near an M2 shape of the master, or where a tied pin has fewer than two free M2 tracks across it (one where it spans only one).
Each tie net gets guides over its pins' gcells on M1 and over their box on M2 and M3, and the router runs with ``set_routing_layers -signal M2-M3`` and every other net held as special wiring, so no release wire can move.
A router violation or a new rule check finding moves the spare or tie cell nearest to it to the next free site, refuses the old one, and routes its tie net again; no release net is routed again.
The rule check runs on a box around each cluster, against a baseline taken in the same boxes on release 1.2 (256 findings there, all on release nets alone).

.. list-table:: Rounds
   :header-rows: 1

   * - round
     - tie nets routed
     - router
     - rule check in the 44 boxes
     - cells moved
     - session time
   * - 1
     - 88
     - 6 shorts on M2 left after 8 passes
     - not run
     - 6 (three tie cells, a scan flop, an XOR, an XNOR)
     - 417 s
   * - 2
     - 6
     - clean
     - 82 findings, 16 new (corner spacing against release M2 and M3 wires, and the tie nets' own M3 spacing)
     - 13
     - 82 + 167 s
   * - 3
     - 12
     - 1 violation left
     - not run
     - 1
     - 146 s
   * - 4
     - 1
     - clean
     - 67 findings, 1 new
     - 1
     - 68 + 164 s
   * - 5
     - 1
     - clean
     - 66 findings, 0 new
     - 0, fill and ``route.odb`` written
     - 75 + 161 s

The stage took 26 min of sessions (placement 70 s, baseline 201 s, the five rounds 21 min), from 22:16 to 22:42 in ``make eco3-route``.
The first complete try left a corner spacing finding at a flop's M2 obstruction, and the site query gained the corner rule; the trial before it, with no access rule, grew the router to 48 GB in its stubborn-tile passes until the machine killed it.

The release's constraint read (``flow/read_constraints.tcl``) then stopped the extraction stage on 88 unclocked register pins, the spare flops' tied clocks.
It now allows unclocked pins on instances named ``spare_*`` only, and ``tests/unclocked_register/run.sh`` shows it still rejects a flop that is not a spare with a tied clock.
The file is an input of release 1.0's placement stage, so ``make final NUM_CORES=8`` of commit bbf4657 ran in a fresh clone beside the workspace with ``build`` linked to an empty folder (85 min, synthesis to the final database): its ``route.odb``, ``final.odb`` (42e1d06a6c08, run 18's), ``final.def``, ``final.v`` and scan chain list came out byte for byte as the workspace's, and its SPEF differs only in the ``*DATE`` line, so release 1.0 and the ECOs built on it stand as they were.

The release's ECO stage made no swap (``ECO func: 0 swaps for slew, 0 for setup, 0 for hold``, ``ECO shift: 0 swaps for hold``).

Sign-off
--------

.. code-block:: text

   signoff run signoff/glasseye_chn_eco3.toml -j 4 --record --out build/signoff/glasseye_chn_eco3
   PASS  frozen       16 of 16 items passed, 151 s
           note: clock_tree: frozen.except allows 88 changes
           note: logic: frozen.except allows 88 changes
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glasseye_chn_eco3: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` kept ports, pins, pin order, outline, clock tree, placement and logic against release 1.2's ``final.odb``, and every shape on V3 and M4 to M7; ``except`` names only ``spare_*``, and the 88 changes it allows in ``clock_tree`` and in ``logic`` are the spare flops.
The recorded rows are ECO 3's first in ``runs/signoff.csv``, committed with this record, so that the release run's ``record`` check compares them.

.. list-table:: Goals and figures, release 1.2 (run 18) and ECO 3 (run 19)
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 3
     - goal
   * - cells added, removed, moved, resized
     - 0 (against release 1.1: 0, 0, 0, 19,866)
     - 836, 0, 0, 0
     - at most 836, 0, 0, 0
   * - nets rerouted
     - 0
     - 88
     - at most 88
   * - leakage at SS and 100 C
     - 1.9189 mW
     - 1.9366 mW (+17.7 uW)
     - at most 1.9549
   * - power in the workload
     - 57.277 mW
     - 57.296 mW
     - at most 57.313
   * - clock power
     - 7.955 mW
     - 7.955 mW
     -
   * - wire on M2, M3
     - 84,578 um, 146,694 um
     - 84,878 um, 146,964 um (the tie nets, 570 um)
     -
   * - wire on M4 to M7, vias
     - 154,559 um, 562,233 vias
     - 154,559 um, 565,493 vias
     -
   * - static drop
     - 0.85% (5.36 mV)
     - 0.85% (5.36 mV)
     - 3%
   * - clock insertion, skew and slew
     - 251.5 ps, 66.8 ps, 43.5 ps
     - 251.5 ps, 66.8 ps, 43.5 ps
     - 350 ps, 80 ps, 60 ps

.. list-table:: Slack by mode and corner (ps), release 1.2 against ECO 3
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +5.9 / +5.7
     - +33.1 / +33.1
   * - func
     - TT
     - +77.1 / +77.0
     - +22.0 / +22.0
   * - func
     - FF
     - +102.9 / +103.1
     - +1.9 / +1.7
   * - shift
     - SS
     - +600.1 / +600.1
     - +33.1 / +33.1
   * - shift
     - TT
     - +692.9 / +692.9
     - +22.0 / +22.0
   * - shift
     - FF
     - +741.5 / +741.5
     - +12.9 / +12.9

The worst paths are release 1.2's: setup on the select path from ``u_drain/sram_macro[1]`` into ``u_drain/read_word[86]`` (+5.656 ps against the goal's 5.0), and hold from ``chain_in_q[3]`` into ``u_chain_reg/chain_out_q[3]`` at FF (+1.683 ps against 1.6).
Both moved by about 0.2 ps, with the tie wires' coupling in the extraction; the hold margin left over the goal is 0.08 ps.

Views
-----

``views_eco3/`` holds the views of this build.
The LEF and the pin map equal release 1.2's, and ``scripts/compare_liberty.py`` finds every Liberty table within 0.41 ps (SS), 0.24 ps (TT) and 0.22 ps (FF) of release 1.2's, pin capacitances within 0.026 fF, and the area 102.7 um2 larger.
The read-back of the hand-off SDC gives +5.66 ps of setup at SS and +1.70 ps of hold at FF.
``glasseye_chn_spares.csv`` lists the 836 cells (``eco_flow/spare_list.tcl``), and ``eco3-spares.png`` draws the clusters with their 20 um circles over the placed cells (``make eco3-picture``).

The project's checks
--------------------

``scripts/checks.sh`` on ECO 3's build, with ``SPARE_PLAN`` naming the plan, passed 31 of 31.
The clock tree check gives ``clk`` 255.3 ps of insertion and 67.2 ps of skew with the port register groups within 13.3 ps of the mean, as release 1.2's in run 18; the two abutted copies hold by +50.0 ps at FF with +310.8 ps of setup at SS; the SLVT share is 5.0% of 55,723 cells; and the Liberty models lie within 8.3 ps (SS), 4.4 ps (TT) and 3.4 ps (FF) of the routed macro (``scripts/compare_views.tcl``).
``scripts/check_spares.tcl`` found the 44 clusters and 836 cells as planned, 1,628 tied inputs, 748 open outputs, and the largest distance from a logic cell to a cluster's centre 17.26 um (``wire5413`` to ``c01``).
Its bad inputs fail: without cluster ``c01``, 514 cells lie more than 20 um from a cluster (up to 25.1 um), and a scan flop's clock pin left floating fails ``tie_inputs``.
The floorplan, scan shift and clock-tree checks leave out the spares by their prefix and still reject a flop that is not a spare, off the chains or with a tied clock (``tests/spares_foreign_flop``, ``tests/spares_foreign_scan_flop``).
The same ``scripts/checks.sh`` passed on the workspace builds of releases 1.0, 1.1 and 1.2 (run 18's), 21, 26 and 25 checks, which are run 18's 17, 22 and 21 with the four new rejected cases (the foreign flops in the scan shift, clock-tree and floorplan checks, and the constraint read's ``tests/unclocked_register``).

Not done here
-------------

Release 1.3 needs the clean-checkout ``make signoff`` of the release commit with ``--record``, then ``--release`` on ECO 3; that run (run 20) had not been made when this record was written, and :doc:`r20-release-1.3` gives it.
``make signoff`` now builds four configurations, and ECO 3's stage was timed here at 26 min for the routing and about 35 min for the release's stages and views, so the release run is expected at about 4 hours with ``--release``.
