Run 22: release 2.0 from a clean checkout
=========================================

Run 22 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 7841b16 beside the project's workspace, with ``build`` linked to an empty folder.
It stopped twice on global routing's repairs; each fix was committed, pulled into the clone, and the same command run again, which redid the stages from global routing on (their stamps changed) and kept those before it (their inputs' content was unchanged).
So the build's stages up to the clock tree are commit 7841b16's, and those from global routing on are commit 6c6d202's; no file that the earlier stages read differs between the two commits.

Changes since run 21
--------------------

Run 21's third build missed setup from ``fft_ready`` (-5.2 ps at sign-off) and hold at the chain inputs (-1.4 ps); ``flow/cts.tcl`` and ``flow/groute.tcl`` now do three things more:

* The FFT port's 151 registers (those that ``fft_ready`` reaches and those that drive the port's outputs) get six leaf buffers of their own, 26 registers to a leaf along x, behind one trunk buffer, fed from the tree buffer that brings them nearest 8 ps after the mean at SS and FF (``branch_port_registers`` in ``flow/clock_leaves.tcl``, twelve candidates timed).
  In run 21's third build their leaves hung from whichever level buffer the tree builder had put there, and they came out 3.9 to 16.8 ps before the mean.
  The five leaves that they emptied went, and so would a level buffer left without leaves.
* The chain register's branch aims 8 ps before the mean instead of at it, since its inputs' hold binds (run 21, third build, at sign-off extraction: inputs' setup 31.6 ps or more, hold -1.3 ps with the largest delay cell in place; outputs' setup 85 ps, hold 32.5 ps).
* The port hold repair at global routing keeps 25 ps instead of 15, which the third build had lost by extraction.

The tree stage reported:

.. code-block:: text

   chain: 65 registers, target -8.0 ps, before: slow -3.1 ps, fast +2.7 ps
   chain: fed from clkbuf_3_0_0_clk_regs, after: slow -8.7 ps, fast -5.1 ps
   fft: 151 registers, target +8.0 ps, before: slow -2.4 ps, fast +3.7 ps
   trunk fft_clkbuf_trunk drives 6 leaves
   fft: fed from clkbuf_0_clk_regs, after: slow -1.4 ps, fast +5.8 ps

No candidate came nearer the FFT group's target: the nearest other was ``clkbuf_3_1__f_clk`` (-1.6 and +2.3 ps), and the other ten lay 9.5 ps or more from it at one corner or both.
The same stages had been tried from run 21's placement in a worktree first (6 threads), with the same slack at the tree (setup +0.1 ps, hold +7.7 ps) and at global routing.

First pass (commit 7841b16)
---------------------------

The clone was made at 06:16 and reached the final database at 07:59 (103 min; detailed routing 65 min, no violation).

.. list-table::
   :header-rows: 1

   * - figure
     - run 21, third build
     - run 22, first pass
   * - global routing, after repair
     - setup -18.2 ps (TNS -89.5), hold +5.8 ps
     - setup -3.6 ps (TNS -7.8), hold +11.2 ps
   * - final setup, func SS (flow)
     - -5.1 ps
     - +8.9 ps
   * - final hold, func FF (flow)
     - -1.3 ps
     - +5.3 ps
   * - ``fft_ready``: setup at SS, hold at FF
     - -5.1 ps, +24.5 ps
     - +8.9 ps, +19.6 ps
   * - chain inputs: setup at SS, hold at FF
     - +31.6 ps, -1.3 ps
     - +24.5 ps, +5.3 ps
   * - chain outputs: hold at FF
     - +32.5 ps
     - +25.0 ps
   * - clock skew at SS (``scripts/check_clock_tree.tcl``)
     - 77.5 ps
     - 77.5 ps
   * - FFT port registers against the mean, SS
     - -16.8 to -3.9 ps
     - -5.6 to -0.5 ps
   * - chain register against the mean, SS and FF
     -
     - -10.8 to -10.2 ps, -5.7 to -5.1 ps
   * - pins over the slew limit (320 ps)
     - 0
     - 64, up to 360.7 ps

The port slacks are the flow's own timer on the final database with its extraction.
All 64 pins are loads of one net, ``u_drain/net4046``: ``ranging_hold_valid`` through ``u_drain/place4047``, a BUFx5 with 109 loads (the write data multiplexers of the ranging RAMs) and 100 fF.
Global routing's slew repair had buffered that net, and setup repair then removed three buffers (``RSZ-0059``) to gain on the path from ``ranging_hold_valid`` into ``u_ranging_ram0``, the worst of the stage, which left 109 loads on one BUFx5: 337 ps at the global route's estimate, 360 ps extracted.
The ECO stage swaps threshold voltages only and the driver was already SLVT, so the leakage recovery refused the database (``FLW-0093``).

Second pass (commit 1b20d2f)
----------------------------

Setup repair ran without buffer removal and slew repair ran a second time after it.
Global routing then ended at setup -34.4 ps (TNS -206.8): the second slew repair put a repeater (``wire5739``) on the select registers' net into ``read_word``, on the path from ``u_drain/sram_macro[2]``.
The run was stopped as detailed routing began.
From the same tree, without the second slew repair (in a scratch folder, not committed), global routing ended at -15.4 ps, from ``ranging_hold_valid`` into ``u_ranging_ram0`` through the buffers that removal had taken out.

Third pass (commit 6c6d202)
---------------------------

Setup repair keeps buffer removal, and buffers whose nets it leaves over the slew margin are made larger instead of buffered again (``size_slew_drivers`` in ``flow/groute.tcl``).
It made 12 buffers larger, ``u_drain/place4047`` among them (BUFx5 to BUFx16f LVT), and reported three BUFx16f repeaters already at the largest size.
Global routing ended at setup -5.8 ps (TNS -5.8, one endpoint: ``fft_ready`` into ``u_drain/u_output_queue/head[25]``), hold +10.5 ps and no pin over the limit; the highest slew at the estimate was 246.8 ps, at ``u_drain/wire4380``, which the first pass had passed extracted.

Detailed routing took 65 min and ended with no violation, and the ECO stage's swaps took setup from -27.0 ps (TNS -51.8) to +5.8 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow's timer, extracted)
     - run 22, first pass
     - run 22, third pass
     - target
   * - final setup, func SS
     - +8.9 ps
     - +5.8 ps, ``fft_ready`` into ``u_drain/u_output_queue/head[25]``
     - 0 or more
   * - final hold, func FF
     - +5.3 ps
     - +3.9 ps, ``chain_in_i[7]`` into the chain register
     - 0 or more
   * - ``fft_ready``: setup at SS, hold at FF
     - +8.9 ps, +19.6 ps
     - +5.8 ps, +17.0 ps
     -
   * - chain inputs: setup at SS, hold at FF
     - +24.5 ps, +5.3 ps
     - +26.5 ps, +3.9 ps
     -
   * - chain outputs: hold at FF
     - +25.0 ps
     - +26.7 ps
     -
   * - pins over the slew limit
     - 64
     - 0
     - none
   * - clock skew at SS (``scripts/check_clock_tree.tcl``)
     - 77.5 ps
     - 78.9 ps
     - at most 80
   * - insertion delay at SS
     - 260.1 ps
     - 261.1 ps
     - at most 350
   * - FFT port registers against the mean, SS and FF
     - -5.6 to -0.5 ps, +1.4 to +6.6 ps
     - -3.7 to +1.8 ps, +3.5 to +8.9 ps
     -
   * - chain register against the mean, SS and FF
     - -10.8 to -10.2 ps, -5.7 to -5.1 ps
     - -7.4 to -6.9 ps, -2.4 to -1.7 ps
     -

The skew of 78.9 ps is within its limit by 1.1 ps; it is the spread of the whole register tree (214.4 to 293.3 ps), as in run 21, not of the new branches.

Leakage recovery and spares
---------------------------

The leakage recovery (``make recover``) started from setup +5.76 ps and hold +3.88 ps with no pin over a limit, kept 4,277 interface cells and swapped 19,634 of the 49,864 others, and ended at setup +6.3 ps and hold +3.7 ps; its leakage is measured by the sign-off's power check, which has not run yet.
The spare stage placed 44 clusters of 836 cells with 88 tie nets (0.0180 mW of leakage at SS).
After three rounds that moved the spares whose routes the router or the rule check had faulted, one new finding was left, ``Corner Spacing M3`` between ``spare_c04_tielo_0_net`` and ``u_drain/_00784_`` at (115.146, 13.291) um, and the rounds from the fifth to the ninth each moved the same spare, ``spare_c04_inv2_0``, again without curing it.
The run was stopped in its ninth round, and ``eco_flow/spare_sites.tcl`` now takes as the culprit the nearest spare that no earlier round has moved, where one lies within reach (commit c51867f); the same command then began the spare stage again from its placement.

Spare stage and sign-off
------------------------

With commit c51867f the spare stage moved ``spare_c04_inv2_1`` in place of the spare moved before, and its rule check then found no new finding (35 findings, all in the baseline); the views were written.
The sign-off of ``make signoff`` then ended SIGNOFF FAIL with 1 check passed (``lock``) and the others in error: ``design: there is no file build/source.json``.
The clone's ``build`` held ``source`` and ``source.stamp`` but no ``source.json``: only ``make source`` wrote it, and ``make signoff`` did not depend on it.
Commit 16b9645 makes the sign-off's first step depend on it, and commit df0f3ed commits the views of this build to ``views/`` (they equalled the build's byte for byte).

In the same clone at df0f3ed, ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` rebuilt nothing but the views (the stamps of every stage were unchanged) and ran the sign-off and the project's checks in 28 min.
The checks passed 27 of 27.
The sign-off passed every check but ``slack``, which failed only on the two rows of ``signoff/pending`` under which nothing failed any more; commit f8eadd9 removed them.
``signoff run signoff/glasseye_chn.toml --record -j 7`` at f8eadd9 then gave SIGNOFF PASS (29 checks; frozen, antenna, levels, faults and record not applicable), and its figures are in ``runs/signoff.csv`` (commit 123ab04).
``signoff run signoff/glasseye_chn.toml --release -j 7`` at 123ab04 on the same build gave SIGNOFF PASS (30 checks, ``record`` among them; frozen, antenna, levels and faults not applicable): release 2.0 is signed off.

The verdict lines of the ``--release`` run (``build/signoff/release/``, not committed):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 297 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  corners      11 of 11 items passed, 301 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  crossings    11 of 11 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  bench        16 of 16 items passed, 725 s
   PASS  constrained  19 of 19 items passed, 746 s
   PASS  exceptions   3 of 3 items passed, 746 s
   PASS  clocks       16 of 16 items passed, 746 s
   PASS  sdc          23 of 23 items passed, 747 s
   PASS  power        4 of 4 items passed, 772 s
   PASS  macros       11 of 11 items passed, 773 s
   PASS  rtl          7 of 7 items passed, 865 s
   PASS  routing      5 of 5 items passed, 905 s
   PASS  gatesim      24 of 24 items passed, 915 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1296 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS glasseye_chn: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless a script is named)
     - run 22
     - limit or goal
   * - setup, func SS
     - +5.9 ps, ``fft_ready`` into ``u_drain/u_output_queue/head[25]``
     - 0 or more
   * - hold, func FF
     - +3.6 ps, ``chain_in_i[7]`` into ``u_chain_reg/chain_out_i[7]``
     - 0 or more
   * - hold, shift FF
     - +8.7 ps
     - 0 or more
   * - slew and capacitance
     - 0 pins over; worst slew 270.1 ps at SS
     - 320 ps
   * - clock slew at TT
     - 38.7 ps
     - 60 ps
   * - port register skew, ``clk`` at SS
     - 21.4 ps (``u_ranging/fetch_context[0]``)
     - 44.45 ps
   * - ``clk`` insertion and skew at SS (``scripts/check_clock_tree.tcl``)
     - 261.1 ps, 78.9 ps
     - 350 ps, 80 ps
   * - utilisation, placed cells
     - 54.8%, 56,658
     -
   * - wire, vias
     - 389,031 um, 569,319; 0 router violations, 0 opens, 0 shorts
     -
   * - DRC and LVS
     - pass (80 of 396 windows drawn by the deck)
     -
   * - IR drop
     - 0.85% on VSS, 0.76% on VDD
     - 3%
   * - power, leakage
     - 57.62 mW in the workload at SS, leakage 1.933 mW
     -
   * - logic cells, cells at synthesis
     - 49,761, 53,135
     -
   * - SLVT share (``scripts/check_floorplan.tcl``)
     - 4.6% of 56,658 cells
     - 35%
   * - Liberty against the routed macro (``scripts/compare_views.tcl``)
     - within 7.2 ps (SS), 4.4 ps (TT), 3.7 ps (FF)
     - 10 ps
   * - two abutted copies with 80 ps of skew (``scripts/flat_pair.tcl``)
     - hold +46.7 ps at FF, setup +304.1 ps at SS
     - 0 or more
   * - spares (``scripts/check_spares.tcl``)
     - 44 clusters, 836 cells, largest distance 17.22 um
     - 20 um

Status
------

Release 2.0 is signed off by this run: SIGNOFF PASS with ``--release`` at commit 123ab04, and the project's checks 27 of 27 at df0f3ed.
Its stages come from three commits (7841b16 to the clock tree, 6c6d202 from global routing to the final database, c51867f for the spare stage), whose stage inputs equal those of df0f3ed; run 23, ``make signoff`` from a clean clone of df0f3ed, rebuilds them from one commit.
The ``clk`` skew of 78.9 ps is within its limit by 1.1 ps.
