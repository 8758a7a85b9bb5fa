Run 24: release 2.0 rebuilt with the FFT port group clocked later
===================================================================

Run 24 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit 8da5bb0, with ``build`` linked to an empty folder.
Its purpose: run 23 showed that the same commit, built twice, met the ``fft_ready`` paths into the output queue's head register by 5.9 ps once (run 22) and missed them by 2.7 ps the next time, since detailed routing does not repeat and every cell on those paths was already SLVT, out of the ECO stage's reach.

Commit 8da5bb0 aims the FFT port's register group (the 151 registers that ``fft_ready`` reaches or that drive the port's outputs) 16 ps after the ``clk`` mean, in place of 8.
On run 23's final database the group's other sides had room for that: 62.1 ps of setup on the port's outputs, 75.7 ps on the group's paths into the core and 16.6 ps of hold on ``fft_ready``'s paths at FF (flow's timer), and the band's registers lay at 247 to 252 ps at SS, inside the clock's 214 to 293 ps.

The run stopped twice, and each fix was committed and pulled into the clone; the same command then redid only the stages whose inputs had changed:

* global routing stopped in the port hold repair's second round with EST-0104 (inconsistent parasitics state), after one delay cell was made larger with ``replace_cell`` and the next was put in with ``insert_buffer`` on an ``fft_ready`` pin. On the database before that repair, ``insert_buffer`` right after ``replace_cell`` stops with EST-0104, and with ``estimate_parasitics`` between them it does not. Commit 16fc283 estimates again in that case only; the clock tree stage, whose inputs include ``flow/port_hold.tcl``, was redone and gave the same reports;
* the spare stage used all ten rounds of its bound: from the fourth round one M2 short between the tie net of ``spare_c34_tielo_1`` and a held release net moved the spare nearest to it, one a round, seven spares of cluster c34 before the tie cell itself in the tenth. Commit 3fac750 allows 20 rounds.

So every stage of the hand-off comes from commit 3fac750: the stages up to placement from 8da5bb0, whose inputs equal 3fac750's, the clock tree to the leakage recovery from 16fc283, whose stage inputs equal 3fac750's, and the spare stage and views from 3fac750.

Stage times at 8 threads: placement 8.7 min, clock tree 5.9 and its shift session 1.1, global routing 12.7, detailed routing 75.0, ECO 2.5, final 1.5, leakage recovery 9.2 and its stages to the final database 5.7, spare placement 6.6, the spare stage's twelve rounds of tie routing and rule checks 45, views 12 (at 4 threads).

Against run 23
--------------

.. list-table::
   :header-rows: 1

   * - stage, flow's timer
     - run 23
     - run 24
   * - placement
     - setup -1.1 ps
     - the same report
   * - FFT port group's feed, estimated at the tree
     - ``clkbuf_0_clk_regs``, SS -1.4 ps, FF +5.8 ps
     - ``clkbuf_3_2_0_clk_regs``, SS +19.0 ps, FF +17.2 ps
   * - clock tree stage, after its repair
     - setup +0.1 ps, hold +7.7 ps
     - setup -8.1 ps (``u_reset_sync/second_stage`` into ``fft_valid``), hold +7.4 ps
   * - global routing, before and after the repairs
     - -58.2 ps; -5.8 ps
     - -49.3 ps; -10.0 ps (``fft_ready`` into ``u_drain/u_output_queue/stored[0]``, through a port hold delay cell)
   * - detailed routing, violations after the 0th pass; wire
     - 10,204; 390,240 um
     - 10,125; 388,571 um
   * - setup before and after the ECO; hold after it
     - -28.6 ps, -2.2 ps; +3.9 ps
     - -5.1 ps, +10.6 ps (9 swaps for setup); +4.1 ps
   * - leakage recovery
     - 19,639 cells swapped, setup -2.2 ps
     - 19,622 cells swapped, setup +6.2 ps, hold +4.1 ps

At the clock tree, the ``fft_ready`` paths into the head register gained 4.5 ps rather than 20 (+4.6 ps against +0.1 ps): the capture clock came 19.6 ps later, and the tree stage's setup repair, which works to zero slack, left smaller and slower cells on them (``place3698`` a BUFx6f in LVT in place of a BUFx10 in SLVT, the OR2 behind ``input185`` an OR2x4 in SLVT in place of an OR2x6 in LVT).
Those cells are what the ECO stage could swap after detailed routing, where in run 23 it could not.
The group's eight occupancy registers (``used``, ``stored``, ``read_pointer``) lost the same 11 ps of hold at FF, and port hold repair gave some of them delay cells, which set global routing's worst path.

The hand-off database (flow's timer, extracted): the worst ``fft_ready`` path into the head register keeps +10.5 ps of setup at SS, against -2.2 ps in run 23, and ``fft_ready``'s worst hold at FF is +8.6 ps (into ``used[1]``).
The leakage recovery spent the rest of the ECO's margin elsewhere, down to its 6 ps reserve.

Sign-off
--------

The same command's sign-off was stopped once the views were written, since they had to be committed first for ``rebuilt``; its project's checks ran on and passed 27 of 27.
The views were committed (5ae0dc5), and in the main checkout, with ``build`` linked to run 24's build, ``signoff run signoff/glasseye_chn.toml --record -j 7 -D source=build/source -D build=build/glasseye_chn_spares -D base=build/glasseye_chn`` gave SIGNOFF PASS (29 checks), recorded in ``runs/signoff.csv`` (4a7f105); ``signoff run signoff/glasseye_chn.toml --release -j 7`` at that commit on the same build gave SIGNOFF PASS (30 checks, ``record`` among them; frozen, antenna, levels and faults not applicable): release 2.0 is signed off on run 24's build.
In the release run, which counts only the runs of ``design.json``, mutants read 27 of 30 and 19 of 20 in control logic and branches 94.7%, as in run 22's.

The verdict lines of the ``--release`` run (``build/signoff/glasseye_chn_release/``, not committed):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   13 of 13 items passed, 142 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  corners      11 of 11 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 166 s
   PASS  crossings    11 of 11 items passed, 224 s
   PASS  macros       11 of 11 items passed, 451 s
   PASS  exceptions   3 of 3 items passed, 620 s
   PASS  constrained  19 of 19 items passed, 620 s
   PASS  clocks       16 of 16 items passed, 620 s
   PASS  sdc          23 of 23 items passed, 621 s
   PASS  bench        16 of 16 items passed, 676 s
   PASS  routing      5 of 5 items passed, 797 s
   PASS  coverage     3 of 3 items passed, 851 s
   PASS  power        4 of 4 items passed, 918 s
   PASS  gatesim      24 of 24 items passed, 1028 s
   PASS  rtl          7 of 7 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 1211 s
   PASS  mutants      2 of 2 items passed, 1261 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS glasseye_chn: 30 passed; not applicable: frozen, antenna, levels, faults


.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 24
   * - setup, func SS
     - +5.9 ps (``fft_ready`` into ``head[25]``)
     - +6.0 ps (``u_drain/read_phase[12]`` into ``u_drain/u_sincos/base_cos[4]``)
   * - setup, func TT and FF
     - +73.4 ps, +105.9 ps
     - +75.2 ps, +105.7 ps (``fft_ready`` into ``head[25]``)
   * - FFT port's output setup, func SS
     - +40.1 ps
     - +46.0 ps (``u_reset_sync/second_stage`` into ``fft_valid``)
   * - hold, func FF; shift FF
     - +3.6 ps; +8.7 ps
     - +3.9 ps (``chain_in_time[13]``); +8.4 ps (``fft_ready`` into ``used[1]``)
   * - clock slew at TT; port skew at SS
     - 38.7 ps; 21.4 ps
     - 39.8 ps; 22.2 ps (``u_ranging/fetch_context[0]``, limit 44.45 ps)
   * - ``clk`` insertion and skew (``scripts/check_clock_tree.tcl``)
     - 261.1 ps, 78.9 ps
     - 259.8 ps, 78.0 ps
   * - FFT port registers against the mean, SS and FF
     - -3.6 to +1.9 ps, +3.6 to +8.9 ps
     - +13.7 to +19.4 ps, +11.6 to +17.1 ps
   * - worst slew, SS
     - 270.1 ps
     - 257.7 ps
   * - power, leakage
     - 57.62 mW, 1.933 mW
     - 57.62 mW, 1.935 mW
   * - wire, utilisation, placed cells
     - 389,031 um, 54.8%, 56,658
     - 389,145 um, 54.8%, 56,694
   * - IR drop, VSS and VDD
     - 0.85%, 0.76%
     - 0.85%, 0.76%
   * - Liberty against the routed macro (``scripts/compare_views.tcl``), SS, TT, FF
     - 7.2, 4.4, 3.7 ps
     - 7.3, 3.8, 3.6 ps
   * - two abutted copies (``scripts/flat_pair.tcl``): hold at FF, setup at SS
     - +46.7 ps, +304.1 ps
     - +48.8 ps, +306.6 ps
   * - spares: clusters, cells, largest distance
     - 44, 836, 17.22 um
     - 44, 836, 17.19 um

Every other check read as in run 22: 49,761 logic cells (53,135 at synthesis), SLVT 4.6%, coverage 99.7% of lines and 94.9% of branches, mutants 28 of 30 and 20 of 20 in control logic, DRC and LVS clean, 0 router violations.

Trials for the next build
-------------------------

Two changes were tried at 4 threads in clones of their own, from run 24's databases, beside its detailed routing; neither was taken into the flow, and each is kept as a patch that ``git apply`` takes.

``runs/r24-trial-late-head-group.patch``: only the 142 registers that ``fft_ready`` reaches and that also drive the port's outputs (the head register and the output flags) are clocked late; the eight occupancy registers and ``u_reset_sync/second_stage`` stay on the tree.
On run 23's final database (flow's timer) the occupancy registers kept 16.6 to 30.4 ps of hold from ``fft_ready`` at FF and 36.7 to 56.8 ps of setup, the head register's bits 44 to 53 ps of hold.
From run 24's placement the clock tree stage ended at setup +2.7 ps and hold +8.5 ps (the group at SS +17.5 ps, FF +16.3 ps), and global routing at -9.6 ps on ``u_drain/ranging_hold_valid`` into the ranging RAM's write data, with the worst ``fft_ready`` path at -0.7 ps: the later clock was again spent by a lighter repair.

``runs/r24-trial-flow-margin.patch``: the same group, and the flow's own constraints (``flow/constraints/flow.sdc``, not sign-off's ``func.sdc``) take ``fft_ready`` 10 ps earlier, so that every repair works to that margin on its paths.
As ``flow.sdc`` is an input of placement, the trial started there: placement -0.8 ps, clock tree -2.6 ps with hold +0.2 ps (the group fed from ``clkbuf_0_clk_regs``, SS +8.4 ps, FF +11.9 ps), and global routing -70.1 ps with 104 slew violations, on ``scan_en`` into the clock gates of ``u_hb2``: another placement, another scan enable tree, judged at global routing and stopped there.
