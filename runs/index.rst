Runs
====

Each row is one run of the flow; the records beside this file give the diagnosis of the runs that decided something.
Slack is from the flow's constraints at the slow corner with 5% derates and 25 ps uncertainty, at the stage reached.
Figures that rest on the SRAMs' typical-only timing are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, 55 taps
     - 933f28d
     - synthesis
     -
     -
     -
     -
     -
     - 7,154 (53,683 cells)
     - :doc:`r01-trial-synthesis`
   * - trial synthesis, 43 taps
     - 933f28d
     - synthesis
     -
     -
     -
     -
     -
     - 6,991 (52,498 cells)
     - :doc:`r01-trial-synthesis`
   * - placement 1, 55 taps
     - 3a1e835
     - detailed placement
     - -111.2
     - -191.9
     - not run
     - not run
     - not run
     - not read
     - :doc:`r02-placement`
   * - placement 2, 43 taps
     - 933f28d
     - detailed placement
     - -143.2
     - -156.5
     - not run
     - not run
     - not run
     - 7,818
     - :doc:`r02-placement`
   * - placement 3
     - be1ddca
     - detailed placement
     - +10.3
     - 0
     - not run
     - not run
     - not run
     - 7,818
     - :doc:`r02-placement`
   * - placement 4, chains stitched
     - b149cf5
     - detailed placement
     - +3.4
     - 0
     - not run
     - not run
     - not run
     - not read
     - :doc:`r04-first-full-pass`
   * - run 4, first full pass
     - b149cf5 and an early clock tree stage
     - sign-off
     - +16.8 (sign-off)
     - 0
     - -3.6 (shift, FF)
     - 0
     - 14,660 M2 minimum areas and 23,667 V1 enclosures (patches lost)
     - 8,635.6
     - :doc:`r04-first-full-pass`
   * - run 4b, final stage again
     - 3e1cc12
     - sign-off of routing, DRC and LVS
     -
     -
     -
     -
     - routing, drc and lvs pass
     - 8,635.6
     - :doc:`r04-first-full-pass`
   * - run 5, chains by clock leaf
     - df13421 without gate cloning
     - detailed routing, stopped
     - -24.5 (global route)
     - -43.6
     - -8.2
     - not read
     - not run
     - not read
     - :doc:`r03-clock-tree`
   * - run 6, gates cloned
     - df13421
     - detailed routing
     - -0.2 (global route)
     - -0.6
     - -30.0
     - 0
     - not run
     - not read
     - :doc:`r03-clock-tree`
   * - run 7, reset pins timed at the mean arrival
     - 849a533
     - clock tree, stopped
     - -212.6
     - -15,833.0
     - -19.5
     - not run
     - not run
     - not read
     - :doc:`r04-first-full-pass`
   * - run 7b, chain ports with a hold budget
     - 6eeb0ce
     - global routing
     - -5.3
     - -10.3
     - -32.9 (-1,073.8 in all)
     - 0
     - not run
     - not read
     - :doc:`r04-first-full-pass`
   * - run 8, far clock sinks moved, input-port hold cells, incremental global route
     - 787b041 and later, uncommitted
     - global routing, stopped (GRT-0228, GRT-0116)
     - -36.3 (before repair)
     - -990.5
     - -2.9 (before repair)
     - 0 before repair
     - not run
     - not read
     - :doc:`r08-leaf-sinks-and-port-hold`
   * - run 8, repairs without the incremental route
     - 7053112
     - global routing
     - -14.4
     - -14.5
     - +3.7
     - 0
     - not run
     - not read
     - :doc:`r08-leaf-sinks-and-port-hold`
   * - run 9, ``make signoff`` from a clean checkout
     - 7053112; final stage 791284e (``ECO=0``)
     - sign-off of the routed database; the ECO's routing stopped (DRT-1231)
     - +15.0 (sign-off)
     - 0
     - -14.7 (shift, FF); -12.2 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,340.4
     - :doc:`r09-clean-checkout`
   * - run 10, RTL of 468f6da, ECO with neighbour wires taken out
     - 468f6da; ``eco.tcl`` and ``load.tcl`` of 38bb736
     - ECO routing
     - -41.1 (routed, flow)
     - -54.8
     - -22.3 (routed, flow)
     - 0
     - 0 (router, before the ECO)
     - not read
     - :doc:`r10-rtl-fix-and-eco`
   * - run 11 trial a, tree buffer moved
     - 468f6da's placement, working tree
     - global routing
     - -60.4
     - -670.9
     - +1.4
     - 0
     - not run
     - not read
     - :doc:`r11-tree-branch-and-swap-eco`
   * - run 11 trial b, fanout limit 32
     - 468f6da's placement, working tree
     - global routing, stopped in setup repair
     - -281.7 (during repair)
     - not read
     - not run
     - not run
     - not run
     - not read
     - :doc:`r11-tree-branch-and-swap-eco`
   * - run 11 trial c, slew margin 30%
     - 468f6da's placement, working tree
     - global routing
     - -31.5
     - -90.2
     - -2.8
     - 0
     - not run
     - not read
     - :doc:`r11-tree-branch-and-swap-eco`
   * - run 11, ``make signoff`` from a clean checkout
     - 2410536
     - sign-off and the project's checks
     - -26.5 (sign-off)
     - -37.0 (flow)
     - -11.0 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,420.0
     - :doc:`r11-tree-branch-and-swap-eco`
   * - run 11b, ECO with setup swaps on run 11's routing
     - 2410536; ECO on 568b1cc
     - sign-off (recorded) and the project's checks
     - +7.5 (sign-off)
     - 0
     - -11.0 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,420.0
     - :doc:`r11-tree-branch-and-swap-eco`
   * - trial t1, chain branch and first context grid, from the floorplan
     - working tree before 004767d
     - global routing
     - -16.7
     - -465.3
     - +9.2
     - 0
     -
     -
     - :doc:`r12-chain-branch-select-and-context-grid`
   * - trial t3, t1 with the select registers moved and the committed grid
     - 004767d
     - global routing
     - -9.6
     - -21.8
     - +9.2
     - 0
     -
     -
     - :doc:`r12-chain-branch-select-and-context-grid`
   * - run 12, ``make signoff`` from a clean checkout
     - f9e44e5
     - sign-off (recorded, SIGNOFF PASS) and the project's checks
     - +5.9 (sign-off)
     - 0
     - +1.6 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,428.0
     - :doc:`r12-chain-branch-select-and-context-grid`
   * - run 13, release 1.0: ``make signoff`` from a clean checkout, then ``--release``
     - c50b8a7
     - sign-off and release sign-off (SIGNOFF PASS) and the project's checks
     - +5.9 (sign-off)
     - 0
     - +1.6 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,428.0
     - :doc:`r13-release-1.0`
   * - run 14, ECO 1 attempt 1: patch, held wires, two routing rounds
     - 428f3fc
     - ECO sign-off (SIGNOFF FAIL: routing, DRC and LVS in the ECO's area, record)
     - +5.6 (sign-off)
     - 0
     - +1.7 (func, FF)
     - 0
     - 25 sign-off routing findings, 2 of them shorts
     - 8,434.8
     - :doc:`r14-eco1`
   * - run 14, ECO 1 attempt 2: a rule check after each round
     - d15905f
     - detailed routing, stopped: new findings 25, 15, 13, 6, 7, 12 in rounds 2 to 7 (and 882 nets in round 3 with the neighbours taken out)
     -
     -
     -
     -
     - not clean
     -
     - :doc:`r14-eco1`
   * - run 14, ECO 1 attempt 3a: keep-outs over held wires, eight rounds
     - 246b63a
     - ECO sign-off (SIGNOFF FAIL: routing and LVS, two M2 shorts between new cells' M2 pins and held wires)
     - +5.7 (sign-off)
     - 0
     - +2.0 (func, FF)
     - 0
     - 2 sign-off routing findings, both shorts; sign-off DRC 0
     - 8,434.8
     - :doc:`r14-eco1`
   * - run 14, ECO 1 attempt 3b: baseline on release 1.0, nine rounds
     - 4ee295c
     - ECO sign-off with ``--record`` (SIGNOFF PASS, 30 checks)
     - +5.7 (sign-off)
     - 0
     - +2.0 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,434.8
     - :doc:`r14-eco1`
   * - run 15, release 1.1: ``make signoff`` from a clean checkout (release 1.0, then ECO 1), then ``--release`` on both configurations
     - f2cd28e
     - sign-off of both configurations with ``--record`` (SIGNOFF PASS, 29 and 30 checks), the project's checks (17 of 17, 22 of 22), and ``--release`` on both (SIGNOFF PASS, 31 and 30 checks)
     - +5.7 (sign-off, ECO 1)
     - 0
     - +2.0 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,434.8
     - :doc:`r15-release-1.1`
   * - run 16, ECO 2 (leakage recovery) of release 1.1, attempt 3 of the stage
     - c4bbce1
     - sign-off of ``signoff/glasseye_chn_eco2.toml`` with ``--record`` (SIGNOFF FAIL on the leakage goal alone, 1.9189 mW against 1.3538, listed in ``signoff/pending``; 29 checks passed), the project's checks (21 of 21)
     - +5.9 (sign-off)
     - 0
     - +1.9 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,434.8
     - :doc:`r16-eco2`
   * - run 17, release 1.0, ECO 1 and ECO 2 from a clean clone in two invocations (``make -j2 eco1-views`` at 0c2c0ff, then ``make -j2 signoff`` at 9c790e6), then ``--release`` on ECO 2
     - 9c790e6
     - SIGNOFF PASS (29, 30 checks), SIGNOFF OPEN for ECO 2 on the leakage goal, the project's checks 17, 22 and 21 of each, 195 min in all; ``--release`` on ECO 2 FAIL on the same goal
     - +5.9 (sign-off, ECO 2)
     - 0
     - +1.9 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,434.8
     - :doc:`r17-three-configurations`
   * - run 18, release 1.2: one ``make -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout, the three sign-offs and the project's checks side by side, then ``--release`` on all three configurations
     - 15c4b54
     - SIGNOFF PASS for release 1.0 and 1.1 (29, 30 checks; with ``--release`` 30, 31), SIGNOFF OPEN for ECO 2 on the leakage goal (29 checks), the project's checks 17, 22 and 21 of each, 188.8 min in all; ``--release`` on ECO 2 FAIL on the same goal
     - +5.9 (sign-off, ECO 2)
     - 0
     - +1.9 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,434.8
     - :doc:`r18-release-1.2`
   * - run 19, ECO 3 (spare cells) in the workspace: ``make eco3-route`` on run 18's release 1.2, the release's stages and views, ``signoff run --record`` and the project's checks
     - 891aec7, bbf4657
     - SIGNOFF PASS (30 checks), 836 cells added and 88 tie nets routed in five rounds (21 cells moved), the project's checks on ECO 3 and on releases 1.0 to 1.2
     - +5.7 (sign-off)
     - 0
     - +1.7 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,537.4
     - :doc:`r19-eco3`
   * - run 20, release 1.3: one ``make -j2 signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean checkout building four configurations, each sign-off and its checks started as its build was done, then ``--release`` on ECO 3 and releases 1.0 and 1.1
     - 9daaada
     - SIGNOFF PASS for releases 1.0, 1.1 and ECO 3 (29, 30, 30 checks; with ``--release`` 30, 31, 31), SIGNOFF OPEN for ECO 2 on the leakage goal, the project's checks 21, 26, 25 and 31 of each, 236 min, 259 with ``--release``
     - +5.7 (sign-off, ECO 3)
     - 0
     - +1.7 (func, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 8,537.4
     - :doc:`r20-release-1.3`
   * - run 21, release 2.0 (revision 3), first build: the whole flow from the patched copy
     - 299da9d
     - final database; the leakage recovery refused it (one pin over the slew limit)
     - -13.7
     - -13.7
     - -9.9 (func, FF)
     - 0
     - 0 (router)
     - not measured (no sign-off)
     - :doc:`r21-release-2.0`
   * - run 21, second build: repeaters of the tree's net repair removed, from the clock tree on
     - f786e49
     - final database; the leakage recovery refused it (five pins up to 0.8 ps over the slew limit), skew 76.1 ps
     - +0.9
     - 0
     - -0.7 (func, FF, chain input)
     - 0
     - 0 (router)
     - not measured (no sign-off)
     - :doc:`r21-release-2.0`
   * - run 21, third build: slew margin of 40% at global routing, from global routing on
     - a7a253b
     - final database, sign-off ``slack`` FAIL (setup and hold), ``electrical`` PASS, skew 77.5 ps
     - -5.2 (sign-off)
     - -6.8 (sign-off)
     - -1.4 (func, FF, chain input; sign-off)
     - 0
     - 0 (router)
     - not measured (no full sign-off)
     - :doc:`r21-release-2.0`
   * - run 22, release 2.0: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone; first pass, with the FFT port's and the chain register's clock branches
     - 7841b16
     - final database; the leakage recovery refused it (64 pins of one net over the slew limit, up to 360.7 ps)
     - +8.9
     - 0
     - +5.3 (func, FF)
     - 0
     - 0 (router)
     - not measured (no sign-off)
     - :doc:`r22-release-2.0`
   * - run 22, second pass: setup repair without buffer removal and a second slew repair, from global routing on
     - 1b20d2f
     - global routing, stopped: setup -34.4 ps there
     - -34.4 (global route)
     - -206.8 (global route)
     - +11.2 (global route)
     - 0
     -
     - not measured
     - :doc:`r22-release-2.0`
   * - run 22, third pass: buffers left over the slew margin by setup repair made larger, from global routing on; then the spare stage again with commit c51867f
     - 6c6d202, c51867f
     - leakage recovery done (setup +6.3 ps, hold +3.7 ps); spare stage stopped in its ninth round on one rule-check finding, then started again
     - +5.8
     - 0
     - +3.9 (func, FF, chain input)
     - 0
     - 0 (router)
     - not measured (no sign-off yet)
     - :doc:`r22-release-2.0`
   * - run 22, sign-off: the same clone at df0f3ed, ``make signoff`` (views only rebuilt), then ``signoff run --record`` at f8eadd9 and ``--release`` at 123ab04
     - df0f3ed, f8eadd9, 123ab04
     - hand-off database of the spare stage; SIGNOFF PASS (29 checks), the project's checks 27 of 27; ``--release`` SIGNOFF PASS (30 checks)
     - +5.9 (sign-off)
     - 0
     - +3.6 (func, FF, chain input; sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 8,651.8
     - :doc:`r22-release-2.0`
   * - run 23: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of one commit, release 2.0 rebuilt; then a trial of cloned ``fft_ready`` drivers at global routing from its tree database
     - df0f3ed
     - hand-off database; SIGNOFF FAIL (``slack``: setup -2.7 ps from ``fft_ready``; ``rebuilt``: another routing), the project's checks 27 of 27; trial: global routing -36.8 ps on the ranging RAM's read path, not taken
     - -2.7 (sign-off)
     - -7.1 (sign-off)
     - +3.4 (func, FF; sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 8,651.8
     - :doc:`r23-clean-rebuild`
   * - run 24: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone, the FFT port group aimed 16 ps after the mean; first pass
     - 8da5bb0
     - global routing, stopped in port hold repair (EST-0104)
     -
     -
     -
     -
     -
     - not measured
     - :doc:`r24-release-2.0-rebuild`
   * - run 24, second pass: port hold repair estimates again after a resize, from the clock tree on
     - 16fc283
     - spare stage, stopped after its ten rounds (one short at cluster c34); leakage recovery done (setup +6.2 ps, hold +4.1 ps)
     - +6.2
     - 0
     - +4.1 (func, FF)
     - 0
     - 0 (router)
     - not measured (no sign-off yet)
     - :doc:`r24-release-2.0-rebuild`
   * - run 24, third pass and sign-off: 20 spare rounds, then ``signoff run --record`` at 5ae0dc5 and ``--release`` at 4a7f105
     - 3fac750, 5ae0dc5, 4a7f105
     - hand-off database of the spare stage; SIGNOFF PASS (29 checks), the project's checks 27 of 27; ``--release`` SIGNOFF PASS (30 checks)
     - +6.0 (sign-off)
     - 0
     - +3.9 (func, FF, chain input; sign-off)
     - 0
     - 0 (router and sign-off DRC)
     - 8,656.8
     - :doc:`r24-release-2.0-rebuild`
   * - run 24, trial: only the FFT port's head and output flag registers clocked late, 4 threads, from run 24's placement
     - 8da5bb0 with ``runs/r24-trial-late-head-group.patch``
     - global routing: -9.6 ps on the ranging RAM's write data, worst ``fft_ready`` path -0.7 ps; not taken
     - -9.6 (global route)
     - -17.8 (global route)
     - +11.2 (global route)
     - 0
     -
     - not measured
     - :doc:`r24-release-2.0-rebuild`
   * - run 24, trial: as above, and ``fft_ready`` 10 ps earlier in the flow's constraints, 4 threads, from run 24's floorplan
     - 8da5bb0 with ``runs/r24-trial-flow-margin.patch``
     - global routing: -70.1 ps on ``scan_en`` into clock gate enables, 104 slew violations; not taken
     - -70.1 (global route)
     - -2,207.4 (global route)
     - +6.5 (global route)
     - 0
     -
     - not measured
     - :doc:`r24-release-2.0-rebuild`

The spare clusters of ECO 3 are drawn in ``eco3-spares.png`` (``make eco3-picture``, :doc:`r19-eco3`). The flavour of every placed cell of release 1.1 and of ECO 2 is drawn in ``eco2-flavours.png`` (``make eco2-picture``, :doc:`r16-eco2`). The changes of ECO 1's routed layout against release 1.0's are drawn in ``eco1-final-diff.png`` (``make eco1-picture``, :doc:`r14-eco1`); the routed layout of run 13, release 1.0, is ``release-1.0-final.png``; that of run 12 is ``run12-final.png`` and its drop maps beside run 11b's are ``ir-drop-run11b-run12.png``; the routed layout of run 11 is ``run11-final.png``, that of run 9 ``run9-final.png``, that of run 4 ``run4-final.png``, and the placed layout of run 3 is ``place.png``: the SRAM row of four facing pairs with blocked channels, the datapath band above it, the drain band below, and the context table at the north-east.
