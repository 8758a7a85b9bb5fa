Run 23: release 2.0 rebuilt from one commit
===========================================

Run 23 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` in a fresh clone of commit df0f3ed, with ``build`` linked to an empty folder, started beside run 22's sign-off.
Its purpose: run 22's stages came from three commits (7841b16, 6c6d202, c51867f) whose stage inputs equal those of df0f3ed, and this run builds them all from one.
Before its sign-off began, commits f8eadd9 and 123ab04 (``signoff/pending`` and ``runs/signoff.csv`` only, read by no stage) were pulled into the clone.

Stage times at 8 threads: placement 8.2 min, clock tree 7.4 and its shift session 1.4, global routing 13.9, detailed routing 70.5, ECO 4.1, final 1.8, leakage recovery 9.6 and its stages to the final database 5.2, spares 1.3 plus five rounds of tie routing and rule checks, the spares' final stages 5.1, views 11.

Against run 22
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - run 22
     - run 23
   * - synthesis, placement, clock tree and global routing reports (``synth_stat.txt``, ``place_slack.rpt``, ``cts_slack.rpt``, ``groute_slack.rpt``)
     - 
     - byte for byte the same as run 22's
   * - ``groute.odb``
     - 61,462,265 bytes
     - 61,462,365 bytes, first difference at byte 210,821 (not traced)
   * - detailed routing, violations after the 0th pass; wire
     - 10,192; 390,245 um
     - 10,204; 390,240 um
   * - setup before and after the ECO (flow's timer, extracted)
     - -27.0 ps, +5.8 ps
     - -28.6 ps, -2.2 ps
   * - hold after the ECO
     - +3.9 ps
     - +3.9 ps
   * - leakage recovery
     - 19,634 cells swapped, setup +6.3 ps
     - 19,639 cells swapped, setup -2.2 ps
   * - spare stage
     - 35 findings, 0 new, after the round that moved ``spare_c04_inv2_1``
     - 34 findings, 0 new, at its fifth rule check, after the same move
   * - hand-off database (flow's timer)
     - setup +5.8 ps, hold +3.9 ps
     - setup -2.1 ps, hold +3.9 ps

So the two builds part at detailed routing, which at 8 threads does not repeat between runs here, and the difference lands on the one path group that binds: ``fft_ready`` into the output queue's head register, already all SLVT, which the ECO stage cannot speed further.
On that path the net of ``u_drain/u_output_queue/place3698`` (BUFx12f, 45 loads of OA211x2 over 20 by 7 um, 32 fF) reads 28 ps of slew at its driver and up to 88 ps at its loads, extracted; the OA211x2 behind it takes 75.8 ps at global routing, 87.5 ps in run 22's routing and 97.9 ps in run 23's.

Sign-off
--------

The sign-off ended SIGNOFF FAIL (27 checks passed; ``slack`` and ``rebuilt`` failed), and the project's checks passed 27 of 27, in 25 min.

* ``slack``: setup at func SS -2.7 ps from ``fft_ready`` into ``u_drain/u_output_queue/head[21]``, 7 of 19,405 endpoints, -7.1 ps in all; hold +3.4 ps at func FF and +9.9 ps at shift FF. Run 22's hand-off read +5.9 ps and +3.6 ps.
* ``rebuilt``: the views differ from the committed ones (run 22's), as they must with another routing: 524 to 526 entries in each Liberty file (``chain_in_valid``'s setup at SS 62.1 ps against 60.9, say), both SDCs, the read-back and the spare list; only the LEF and the pin map are equal.
* Every other figure lies within a few tenths of run 22's: 57.62 mW, leakage 1.933 mW, 389,047 um of wire, 0.85% drop, skew 76.8 ps at sign-off and 78.9 ps by ``scripts/check_clock_tree.tcl``, 49,761 logic cells.

The ``--record`` of this run rewrote ``runs/signoff.csv`` in the clone only; the committed record stays run 22's.

Trial: the port's drivers cloned
--------------------------------

From run 23's clock tree database, in a worktree at 4 threads, the global routing stage was run once with the change in ``runs/r23-trial-port-clones.patch``: before routing, each driver within four levels of ``fft_ready`` whose net has more than 16 loads gets copies fed from the same nets, with the loads shared out by x and each copy at its loads' centre, kept from the repairs by ``set_dont_touch``.
It cloned three buffers into five copies (``place3698``, 45 loads, into 3; ``place3697``, 37, into 3; ``place3695``, 29, into 2).

.. list-table::
   :header-rows: 1

   * - global routing, flow's timer
     - run 23
     - trial
   * - setup before the repairs
     - -58.2 ps
     - -49.4 ps
   * - setup after the repairs
     - -5.8 ps
     - -36.8 ps, ``u_drain/sram_macro[2]`` into ``u_drain/read_word[123]``
   * - worst path from ``fft_ready``
     - +2.6 ps
     - +10.9 ps; the OA211x2 behind a copy 47.7 ps in place of 75.8
   * - hold
     - +10.5 ps
     - +12.1 ps

The copies gain 8 ps on the port's paths, but the repairs then took another course and left the ranging RAM's read path, which run 22's second pass had also lost (-34.4 ps), 31 ps worse; so the change was judged at global routing and not taken into the flow.

The same procedure was then called later in the stage, so that the repairs would run their course unchanged:

* after setup repair and the slew sizing, before hold repair (twice, the second time with ``detailed_placement`` after the copies): both runs stopped with signal 11 in hold repair, inside the global router's update of nets it had no route for (``grt::GlobalRouter::addDirtyNet``, called from ``rsz::RepairHold``);
* after every repair, before the last ``detailed_placement`` and global route (8 threads): the stage ended at setup -3.9 ps and hold +10.5 ps, against run 23's -5.8 ps and +10.5 ps. The ranging RAM's read path came back to -3.3 ps, but the worst path is now another ``fft_ready`` path, through the OR2x6 that feeds the copies (37.9 ps before, 43.7 ps now, with two more loads) and the unsplit BUFx3 ``place3696`` (57.3 ps), into ``head[93]``, which no repair saw after the copies were made.

None of the three forms was taken into the flow; the patch holds the first.

Status
------

Release 2.0 stays signed off by run 22, whose hand-off database and views are the ones committed; run 23 shows that the same commit, built again, can miss setup by 2.7 ps on the ``fft_ready`` paths, since detailed routing does not repeat between runs and those paths keep only about 6 ps.
That is a weakness of the flow, listed in the README: the next work is margin on those paths that survives routing, without losing the ranging RAM's read path as the trial above did.
