Run 11: a tree branch across the SRAM row, and an ECO by swaps
==============================================================

Run 11 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 2410536, with ``build`` linked to an empty folder.
Before it, three trials at global routing started from run 10's placement in the working build; they are listed here because they decided the commit.

Diagnosis of run 10
-------------------

Run 10's hold misses were ``fft_ready`` into the output queue's counters, and the same registers' output paths had lost setup.
Their clock came through ``clkbuf_leaf_67_clk_regs``, which took 87.8 ps at FF from its parent's output to its own, extracted, where a leaf of the register tree takes 13 to 29 ps.
The parent, ``clkbuf_3_2_0_clk_regs``, stood at (85.1, 118.9) um, north of the SRAM row (y 28 to 112 um), and drove six leaf buffers in the strip south of it (y 3.4 um) over six stems of 118 to 135 um:

.. code-block:: text

   leaf buffer               sinks  stem (um)  output arrival at SS, extracted (ps)
   clkbuf_leaf_67_clk_regs      30      134.8   302.9
   clkbuf_leaf_68_clk_regs      30      124.2   299.8
   clkbuf_leaf_71_clk_regs      30      124.2   299.5
   mean register arrival                         243.8
   next latest leaf (another branch)             276.8

The tree builder places a level buffer at its branch point, and that point fell on the SRAM row, so legalisation put the buffer on the far side of the row from its children.
``flow/clock_leaves.tcl`` now moves a tree buffer whose children all lie more than 60 um away to their centroid; in this design that is the one buffer above, moved to (87.8, 3.5) um.
At placement the south leaves then arrive at 296.7 to 304.3 ps at SS against 326.6 before, the latest flop at 328.8 ps against 334.5, with the mean at 281.7 ps.

Trials at global routing
------------------------

Each trial ran the clock tree and global routing stages on run 10's placement (commit 468f6da's RTL).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route, after repair
     - decision
   * - a
     - tree buffer moved
     - setup -60.4 ps (TNS -670.9), hold +1.4 ps
     - the worst paths were chain inputs with three delay cells in series (one from ``repair_timing -hold`` at the port, two from ``port_hold.tcl``, whose second round added a cell in front of the first): 285 ps at SS where about 150 were needed. ``port_hold.tcl`` now keeps one cell a pin, enlarges it or leaves it, and sizes it no larger than the pin's setup slack allows.
   * - b
     - fanout limit of 32 at global routing
     - stopped in setup repair at -281.7 ps
     - the limit split 382 nets with 750 buffers, the scan enable's among them; taken out.
   * - c
     - slew margin 30% in place of the fanout limit, hold margin 15 ps
     - setup -31.5 ps (TNS -90.2), hold -2.8 ps (TNS -11.0)
     - committed as 2410536, with the shift-mode reset session and the ECO by swaps below.

Run 10 had read setup -61.7 ps and hold -8.0 ps at the same stage.
The remaining setup misses at global routing are the SRAM read into ``read_word`` (-31.5 ps); the hold misses are chain inputs (-2.8 ps).

Reset hold in shift mode
------------------------

``flow/cts_shift.tcl`` reads the shift constraints after the tree is built and puts delay cells on the reset pins' paths that miss hold there.
In run 11 it placed 2 cells; at placement parasitics the first stages of ``u_reset_sync`` and ``u_cfg_reset_sync`` went from +14.1 and -4.2 ps to +35.5 and +27.6 ps.

ECO by threshold-voltage swaps
------------------------------

Runs 9 and 10 repaired the routed database with new cells and had to route it again; neither finished that routing.
The ECO stage now only swaps cells between SLVT, LVT and RVT, which have one layout, so no wire changes.
Tried on run 10's routed database (``route.odb`` with its extracted SPEF): 2 swaps for slew (23 pins over the limit to 21), 64 for hold in func (hold -22.3 to -18.1 ps, TNS -250.0 to -95.9 ps; setup unchanged at -41.1 ps) and 1 in shift.
The swaps cannot reach the output queue's misses of run 10, whose cause was the clock above.

During the trial the timer's incremental update read -405 ps of setup after two swaps, and -41.1 ps, as before them, once timed in full; each round of swaps and of port hold cells now ends with a full update.

Run 11
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree, placement parasitics
     - flops at 261.1 to 328.8 ps at SS; setup -0.6 ps, hold -10.9 ps after repair
   * - global route, after repair
     - setup -31.5 ps (TNS -90.2), hold -2.8 ps (TNS -11.0), as in trial c
   * - detailed route
     - 0 violations, 73 minutes, 23.3 GB
   * - routed database, extracted, flow's constraints
     - setup -26.5 ps (TNS -37.0), hold -15.5 ps (TNS -142.8), 0 slew pins; shift hold +4.8 ps
   * - ECO (2410536: slew and hold swaps)
     - 26 hold swaps; hold -10.7 ps (TNS -64.6), setup unchanged
   * - sign-off (``make signoff``)
     - setup -26.5 ps at SS on 2 endpoints, hold -11.0 ps at FF on 12 endpoints, everything else passed; the verdict is FAIL because the pending rows for the RTL comparison, the electrical limits and the clocks had nothing left under them
   * - project's checks
     - 17 of 17 passed

``make signoff`` thus ran from a fresh clone to the project's checks with the ECO stage in it for the first time.
The clock slew at TT came to 48.4 ps (run 9: 61.9 ps on 5 pins), and no pin is over the slew limit (run 9: 13).

The setup miss is the SRAM select register into the read mux of ``read_word``, a long buffered path whose last gates are RVT:

.. code-block:: text

   122.6  826.3 v u_drain/_10748_/Y (AND2x2_ASAP7_75t_R)
    73.6 1008.3 v u_drain/_10751_/Y (AO21x1_ASAP7_75t_SL)
   111.0 1119.3 v u_drain/_10752_/Y (OA33x2_ASAP7_75t_R)
         -26.5   slack (VIOLATED)

Run 11b
-------

Commit 568b1cc adds setup repair to the ECO: on paths under 5 ps of setup, the slowest cells become one flavour faster where their hold keeps 15 ps.
``make signoff`` in run 11's clone, updated to 568b1cc, reran the stages from the ECO on; the scripts of the earlier stages are the same in both commits.
The ECO made 6 setup swaps and 26 hold swaps, and the flow then read setup +7.7 ps and hold -10.7 ps.
The sign-off run of run 11b was recorded (``runs/signoff.csv``) with the pending list of the next commit:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
     fail hold/func/FF: -0.011005 ns (at least 0), chain_in_q[4] to u_chain_reg/chain_out_q[4]$_DFF_P_/D; 12 of 19335 endpoints miss
   SIGNOFF OPEN glasseye_chn (not signed off): 27 passed; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 11b
   * - setup, worst over modes and corners
     - +15.0 ps
     - +7.5 ps
   * - hold, func at FF
     - -12.2 ps, 28 endpoints
     - -11.0 ps, 12 endpoints
   * - hold, shift at FF
     - -14.7 ps
     - +4.8 ps
   * - pins over the slew limit
     - 13
     - 0
   * - clock slew at TT
     - 61.9 ps
     - 48.4 ps
   * - clock skew (sign-off)
     - 65.2 ps
     - 61.9 ps
   * - static IR drop
     - 2.37%
     - 2.37%
   * - power at SS, workload
     - 59.4 mW
     - 59.4 mW
   * - Liberty models against the routed netlist
     - within 6.4 ps
     - within 7.2 ps
   * - project's checks
     - 13 of 13
     - 17 of 17

The remaining hold misses are chain inputs, whose constraint lets the data change 45 ps before the mean clock arrival.
The chain register's clock arrives at 188.6 ps at FF against 146.7 ps at the reference flop, through a leaf buffer that takes 47.5 ps from its parent:

.. code-block:: text

   -0.0450    0.1017 v input external delay
    0.0554    0.1592 v hold4473/Y (HB4xp67_ASAP7_75t_R)
    0.0281    0.1873 v input91/Y (BUFx2_ASAP7_75t_R)
    0.0475    0.1838 ^ clkbuf_leaf_22_clk_regs/Y (BUFx12_ASAP7_75t_SL)
              -0.011  slack (VIOLATED)

Global routing's port hold repair read setup between -34.3 and +4.5 ps on the chain pins once their cells were placed, so it made 15 cells smaller and took 6 out; at the end of the same repair 21 chain pins read setup +65.5 to +92.1 ps and hold -12.0 to -24.3 ps, as if their cells were not there. The readings inside ``flow/port_hold.tcl`` are therefore not consistent, and the cause is not yet found.
Every cell on these paths is RVT already, so swaps cannot mend them.
Two abutted copies timed flat with 80 ps of skew between them hold with +52.7 ps at FF on the same chain (``scripts/flat_pair.tcl``), so the miss is against the block's budget rather than between real neighbours.
The next run needs the chain register's leaf nearer its parent and a port hold repair whose readings hold.

Port hold readings
------------------

A probe printed one chain pin through the port hold repair of run 11's global routing stage:

.. code-block:: text

   before port hold        setup 47.5  hold  0.3
   HB1 inserted            setup  4.4  hold 17.8
   HB1 taken out again     setup 74.4  hold -13.9

Taking the cell out did not return the pin to its first reading, because the global route's estimate has no wire for a net whose pins changed.
With placement parasitics as the repair's estimate, the same pin kept its HB1 (setup 12.4 ps, hold 18.3 ps), 52 cells stood at the end, and the stage closed at setup -31.5 ps (TNS -82.5) and hold +12.0 ps against run 11's -31.5 ps and -2.8 ps.
This trial ran on run 11's clock tree database in a scratch build; ``flow/groute.tcl`` carries the change, and no routed run has carried it yet.
