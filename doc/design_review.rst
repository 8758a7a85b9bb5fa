Design review
=============

Rows R1 to R10 are the faults found in the plan before design work, and R11 to R16 those found in a second reading of it, which changed the ranging capture and the resets.
Each row gives the failing case, the fix now in :doc:`specification`, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-entry output queue throttled by registered occupancy gives a beat only two cycles in four, or loses a beat when ``fft_ready`` drops for two cycles, since the SRAM output does not hold.
     - high
     - Four-word queue; a read is issued only while occupancy plus reads in flight is below four.
     - ``test=burst`` (1,024 consecutive beats), ``test=ready_random``
   * - R2
     - Back-to-back 2,048-sample windows: window B overwrites about 32 words of window A while A waits behind a 4K symbol burst.
     - high
     - Windows drain in segments of at most 64 beats as they are captured, ahead of waiting symbols; overruns are reported by ``fft_error`` and counted; the longest ``fft_ready`` hold is stated.
     - ``test=long_windows``
   * - R3
     - With 320 ps of external delay in each macro's constraints, two abutted halves of 450 ps each pass alone but miss the cycle together.
     - medium
     - 544 ps of input and output delay on the chain ports; the chain register drives only the east pins and the datapath's input register.
     - sign-off timing of the chain ports; flat timing of two abutted copies at SS and FF with 80 ps of skew (``scripts/flat_pair.tcl``: run 4 missed hold at FF by 4.1 ps; with 45 ps of minimum delay on each chain port, run 9 holds by 38.7 ps and run 12 by 50.0 ps; the block alone meets that 45 ps budget by 1.6 ps at FF in run 12, with the chain register on a branch of its own at the mean arrival)
   * - R4
     - Back-to-back windows with advances of 40 and 8 samples overlap by 32 samples after the shift, and one rotator and writer lose them.
     - medium
     - Superseded by R11: windows are address ranges in a ring written once, and each is rotated as it drains.
     - ``test=advance``
   * - R5
     - Holding ``scan_en`` in both modes leaves the scan enable tree and the clock gates' test enables untimed, and the flow repairs no shift hold behind the gates.
     - high
     - ``shift`` holds only ``test_mode`` and times ``scan_en`` as an input; the flow's constraints leave it free.
     - sign-off timing in ``shift``; the scan shift simulation (``scripts/scan_shift.sh``, all nine chains pass in runs 9, 11b and 12; run 12 holds in shift at every corner, by 8.4 ps at FF)
   * - R6
     - With a synchronous reset ``desc_ready`` and ``fft_valid`` stay high until the next edge, so one transfer completes into logic that is being reset.
     - high
     - Superseded by R13: both are ANDed after their flops with the registered, synchronized reset.
     - ``test=core_reset``
   * - R7
     - ``rst_n`` at beat 300 of a 4K symbol leaves the engine an open unit that the next unit's beats join.
     - medium
     - Superseded by R12: ``fft_restart`` marks the first beat after reset.
     - ``test=core_reset``
   * - R8
     - A capture write to the macro being read steals the read cycle and leaves a gap or a lost beat.
     - medium
     - Ring words interleaved across macros; a write meeting a read waits one cycle in a holding register.
     - ``test=burst`` (``fft_valid`` held through each symbol burst)
   * - R9
     - Liberty views written with a driving cell on the clock carry about 25 ps in every arc, against the 10 ps allowed.
     - medium
     - Views written from constraints without ``set_driving_cell``, one corner per session.
     - ``scripts/compare_views.tcl``: ``write_timing_model`` alone missed by up to 25.7 ps, since it leaves out the derates and the early clock-to-output; with a max and a min library timed again with the derates, run 9's models are within 6.4 ps at SS, TT and FF, and run 12's within 8.3 ps
   * - R10
     - A block at the full 3% drop leaves the chip's grid nothing.
     - medium
     - The limit stays 3%; the block is designed to 1.5% and the integration notes state the measured figure.
     - sign-off ``ir``; runs 9 and 11b measured 2.37%, over the 1.5% planned, at the context table SRAM, whose pins the core straps served with three vias each; with its own M5 and M6 straps every 1.08 um, run 12 measured 0.85%
   * - R11
     - Windows A, B and C of eight samples at 100, 108 and 116, with C's advance 12, need C's lane from 104 while A still holds it until 107, and C's context is fetched too late. Any two lanes fail when advances differ by more than a window's length.
     - high
     - The decimated stream is written once, unrotated, into the ranging ring at a place given by its time. Each context is fetched when its descriptor arrives, windows are address ranges, and each is rotated while it drains.
     - ``test=advance``
   * - R12
     - Windows and symbols interleave, so the engine cannot use ``fft_first`` alone to drop a unit abandoned by reset.
     - medium
     - New output ``fft_restart``, high from reset until the first beat after it is transferred; the engine discards this instance's open units on that beat and otherwise joins by kind and tag.
     - ``test=core_reset``
   * - R13
     - An asynchronously asserted reset drops ``desc_ready`` and ``fft_valid`` inside the receivers' setup window, and reaches synchronous-reset flops at different edges.
     - high
     - Reset assertion is synchronized as well as release; the outputs are gated with the registered reset; the minimum pulse is three cycles.
     - ``test=core_reset``, ``test=cfg_reset``
   * - R14
     - A descriptor arriving after its shifted start waits 5.24 s for the timestamp to wrap, and the queue then blocks all ranging.
     - high
     - Times are compared as signed differences. A window reaching the head 1,792 or more samples after its opening is discarded, flagged and counted; one whose samples are still in the ring is sent.
     - ``test=late_window``
   * - R15
     - An overwritten symbol or window has no defined result on the port, and the drain and engine can choose differently.
     - medium
     - Every unit is sent with its full beat count and ``fft_last``; ``fft_error`` on the last beat marks an overwritten unit, for symbols and windows alike.
     - ``test=overrun``
   * - R16
     - ``cfg_rst_n`` during a write clears the requester's address and data while the request is still crossing, so ``clk`` writes a mixed value.
     - medium
     - The ``cfg_clk`` side loads write enable, address and data into holding registers without reset, only with a new request, and keeps them until ``clk`` has finished.
     - ``test=cfg_reset``

ECO 3 plan review
-----------------

Rows S1 to S5 are the faults found in a reading of the ECO 3 plan (spare cells in release 1.2's base) against the sign-off's documentation and the project's flow and checks.
Run 19 is ECO 3's build in the workspace, and run 20 the release 1.3 run (``runs/r20-release-1.3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop off the chains with its clock tied fails the floorplan check's ``scan_flops`` and ``scan_chains`` rules, the scan shift run (scan flops on no chain) and the clock-tree check's ``clock_pins`` rule, so the project's checks fail on ECO 3's build.
     - high
     - The three checks skip instances whose names carry the spare prefix, found by query, with the reason in each script.
     - run 19: the checks pass on ECO 3's build and on releases 1.0 to 1.2, and each still rejects a flop off the chains or a register with no clock that is not a spare (``tests/spares_*``)
   * - S2
     - The frozen check's ``clock_tree`` counts an added flop, so spare flops fail it; wiring them to clock leaves instead adds sinks, moves the port registers' leaf arrivals and the Liberty arcs, and adds clock power.
     - high
     - Spare flops keep their clock pins tied, and ``[frozen]`` lists the spare prefix under ``except`` with its reason.
     - run 19: ECO 3's ``frozen`` with every item kept and ``except`` naming only ``spare_*``
   * - S3
     - Flops and some XOR and XNOR sizes have M2 pins or obstructions. Placed under a release M2 wire they short, and clearing a short by routing the held release net again breaks the held wiring and can land on a frozen layer.
     - high
     - The site query refuses a site where release wiring meets the master's shapes on M1, V1 or M2, or leaves a tied pin without a free M2 track; masters with pins on M1 are taken where a kind offers one; a finding against a release wire moves the spare; the tie nets are fixed to M2 and M3 before routing, and ``layers`` names V3 and everything above.
     - run 19: ``nets_rerouted`` at most the 88 tie nets
   * - S4
     - ECO 1's rule check covers one box around all routed nets; clusters spread over the die make that the whole die in every round. ECO 3 starts late in the release run, and four sign-offs at 4 threads with four checks ask for 20 threads on 15 cores.
     - medium
     - The rule check runs on a box around each cluster; each configuration's sign-off and checks start as soon as its build is done, beside the next build, under ``make -j2`` with views at 4 threads, so that at most 14 threads run side by side.
     - run 19 times ECO 3's stage (26 min alone); run 20 gives the release run's step times: ``make -j2 signoff`` 236 min with at most 14 threads, each sign-off and its checks started as its build was done, and with ``--release`` 259 min, within the 4.5 hours
   * - S5
     - ``scripts/signoff_all.sh`` fails when a configuration's row count in ``runs/signoff.csv`` changes, and the first recorded sign-off of ECO 3 adds its rows.
     - medium
     - ECO 3's sign-off is recorded from the workspace build (run 19) and its rows are committed before the release commit.
     - run 20: ECO 3's ``record`` check with ``--release`` matching 16 of 16 figures against the committed rows, and the row counts before and after the four recorded sign-offs equal (14 each)

Revision 3
----------

Rows F1 and F2 are faults of revision 2's logic (releases 1.1 to 1.3) against :doc:`specification` and :doc:`interface`, each with the input that shows it.
Revision 3 mends both, and release 2.0 is its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - At 100% fill with the ranging ring full and ``fft_ready`` low, a 1,024-sample window that opens 1,300 decimated samples back shows its first beat, and the bus then jumps back by 1,000,000 to 2,000,000 samples. Segment 0 is sent and the port then holds for about J - 1,900 cycles, since a segment counts as ready only when the newest ring write's stamp is at or past its last word. Every later window waits, and a jump back by up to 2^31 samples stops ranging for up to 2.6 s.
     - high
     - A second stamp that only moves forward, the furthest ring word written since reset. A window flagged by a jump counts a segment as ready against it as well as against the newest write, so it is sent from the words already written. A window taken after a backward jump is not flagged and waits for its samples to be carried again, and a window queued at a forward jump still waits for words not yet written.
     - ``test=jump_hold``: all 256 beats within 1,200 cycles of ``fft_ready`` rising with ``fft_error`` on the last, a second window queued behind it, a window taken after the jump sent clean, and a window queued at a forward jump waiting for its words
   * - F2
     - A symbol is open and one bus sample repeats a time or steps back by up to six, so the decimated times still step by eight. ``TIME_JUMP`` is set and counted, but ``STATUS`` reads 0x00000301 and the symbol is later sent in full without ``fft_error`` with repeated samples in it, where :doc:`interface` abandons it.
     - medium
     - A counted jump is held until the next decimated sample reaches the symbol writer, which then abandons a running symbol as a step other than eight does.
     - ``test=jump_symbol``: steps 0 to -6, each reading ``SYM_ABANDONED`` set and ``SYM_ACTIVE`` clear with no beat sent, then a jump just after a symbol's end where either outcome is allowed
