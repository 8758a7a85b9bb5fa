Verification
============

The testbench ``glasseye_chn_tb`` drives the block at its ports and checks every unit on the FFT port against a bit-exact reference model.
The model (``tb/glasseye_chn_model.sv``) was written from :doc:`specification` and :doc:`interface` alone.
It works on sample sequences rather than cycles, because the pipeline latencies are not part of the specification.
It computes the NCO phase from the timestamp, the mixer, the three halfbands with the decimation rule, the symbol grid and the rotated ranging windows, and it marks the decimated samples that the specification leaves open.
It drops a symbol that completes while four others wait behind the one on the FFT port.
A checked unit that holds an unspecified sample fails its run, so every test is planned clear of resets, jumps and NCO writes.

Runs
----

Each run ends in ``BENCH PASS`` or fails, and has a watchdog.
``signoff run signoff/glasseye_chn.toml --only bench`` runs the first twelve with the clock at 889 ps.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - 819.2 Msps at a fill of 8,192/11,250, 2K symbols with CP and ranging windows, register reads; prints ``FIGURE input_msps`` and gives the activity for power
   * - ``test=burst``
     - valid held high, 4K symbols, 1,024 consecutive beats per symbol while capture writes go on (R1, R8)
   * - ``test=ready_random``
     - random ``fft_ready``; nothing lost or repeated (R1)
   * - ``test=long_windows``
     - two back-to-back 2,048-sample windows from different contexts behind a 4K symbol, ``fft_ready`` low for 6,000 cycles (R2)
   * - ``test=advance``
     - advances of 40 and 8 samples, and windows of eight samples with advances 0, 0 and 12 (R4, R11)
   * - ``test=registers``
     - every register's reset value and access, counters, sticky bits, context writes meeting descriptor fetches, unmapped addresses
   * - ``test=core_reset``
     - ``rst_n`` alone at beat 300 of a 4K burst and during a descriptor transfer, then a descriptor and a register access in the first cycle after (R6, R7, R12, R13)
   * - ``test=cfg_reset``
     - ``cfg_rst_n`` alone in mid-traffic and in mid-write; old or new value, never a mix (R13, R16)
   * - ``test=late_window``
     - a window 1,900 samples late is discarded and counted; one a few hundred samples late is sent in full (R14)
   * - ``test=overrun``
     - ``fft_ready`` held low until a queued symbol is overwritten; full beat count with ``fft_error`` on the last beat (R15)
   * - ``test=time_jump``
     - a jump abandons the open symbol and flags windows in flight; the wrap from 0xFFFFFFFF to 0 is not a jump
   * - ``test=dropped``
     - a symbol abandoned after three words, so that later 2K symbols start at ring word 3, two of them end on macro 0 and one wraps the ring, then six 2K symbols with ``fft_ready`` low, of which the first three are sent with ``fft_error``, the sixth is dropped and counted, and the fifth is checked
   * - ``test=ready_hold``
     - ``fft_ready`` low for 12,000 cycles from the completion of a 4K symbol at 100% fill, with a full window segment ready behind it, both sent without ``fft_error``
   * - ``test=jumps``
     - a one-sample gap after which the halfband rule skips a decimated time, with the writer armed for that time (``SYM_LATE``), single jumps swept across writes of ``TIME_JUMPS`` and clears of ``STATUS.TIME_JUMP``, and a jump on every sample until ``TIME_JUMPS`` stops at 65,535, then a write and a clear while it still counts
   * - ``test=reset_seed``
     - ``rst_n`` meeting a jump at five edges around its start, the first sample after a pause at four edges around the release, and an NCO write held over a reset, after each of which the NCO locks, ``TIME_JUMPS`` reads zero and a window is exact
   * - ``test=jump_hold``
     - a window queued at a forward jump waits for its words; at 100% fill a held 1,024-sample window that opens 1,300 samples back is sent in full within 1,200 cycles of ``fft_ready`` rising after a backward jump of 1,000,000 to 2,000,000 samples, with ``fft_error`` on its last beat, then the same with a second window queued behind it, and a window taken after the jump waits for its samples and is sent clean
   * - ``test=jump_symbol``
     - steps of 0 to -6 bus samples in an open symbol, each abandoning it (``SYM_ABANDONED`` set, ``SYM_ACTIVE`` clear, no beat), then a jump just after a symbol's end, where either outcome is allowed

The last six runs are listed under ``[[extra_bench]]`` in ``signoff/glasseye_chn.toml``, since the bench in ``design.json`` may hold at most twelve.
The sign-off's coverage and mutant checks run them, and with no mutant on each must pass.
Its bench check does not run them, and a release counts only the runs in ``design.json``.

The sweep in ``test=jumps`` relies on two rules in :doc:`interface`.
A jump is counted and flagged in the same cycle, and a register write takes effect a fixed number of cycles after its request crosses.
Each trial places one jump at an offset from the first ``clk`` edge that samples ``cfg_req``.
A count in the write's own cycle is lost and a flag set in that cycle stays, so the flag must survive from exactly one offset earlier than the count.
A jump on every sample cannot show this, because the next sample counts or sets again.

Revisions 2 and 3
-----------------

The tree's RTL and bench are release 1.0's (revision 1), and the bench is locked.
Revision 2 makes ``fft_error`` exact, and revision 3 mends the segment wait after a backward jump and the symbol left open by a jump (rows F1 and F2 of :doc:`design_review`).
Their changes reach the tree only as the patches of ``eco/``, which ``make source`` applies in turn to a copy under ``build/source``, and ``signoff/glasseye_chn.toml`` runs that copy, whose ``design.json`` holds a twelfth run.

Revision 2 changes the bench as follows.

* The model records the cycle in which each ring word's last bus sample is taken and the cycle in which each beat is accepted, and bounds every read and write by the rule in :doc:`specification`.
  A unit is expected with ``fft_error`` when a word's replacement is written before its read for certain, without it when that cannot happen, and either way only inside the bounds.
  A test's own expectation may only narrow an undecided case, and a certain disagreement fails the run as a plan error.
  The runs of release 1.0 leave no unit undecided, and their expectations agree with the rule.
* ``test=dropped`` expects symbol 3 without ``fft_error`` (the writer stops at its first word plus 1,535) and exactly three flagged symbols, and fails as a plan error unless the writer stops there.
* ``test=ring_edge`` stops the bus with ``fft_ready`` low, so that no write meets a read while the units drain.
  The writer stops at symbol 0's first word plus 1,535 (sent clean), then at symbol 1's first word plus 1,536 (flagged, and symbol 2 clean).
  The ranging ring stops at a waiting window's first word plus 511 (clean), and for a second window at plus 512 (flagged).
  A window of 17 samples that opens in lane 1 waits for room in its last beat while the word after its last word is overwritten, and must arrive clean.
  It takes 5.4 s, and the ``design.json`` runs together 28.7 s of the 40 s allowed.
* ``ID`` reads 0x47454302.

On the revision 1 RTL, ``test=ring_edge`` fails with ``symbol 0 arrives with fft_error`` and ``test=dropped`` with ``symbol 3 arrives with fft_error``.
With the stop after the first failure removed, ``test=ring_edge`` on revision 1 also reports ``window 2 arrives with fft_error``, the window whose last beat waits.
The windows at plus 511 and plus 512 pass on both revisions, since revision 1 flagged a window early only while its last beat waited.
Copies of the revision 2 RTL with a flag one word late fail ``test=ring_edge`` (``symbol 1 arrives without the expected fft_error``, ``window 4 arrives without the expected fft_error``), and ``test=dropped`` and ``test=overrun`` pass with them, so only the new run catches that fault.

Revision 3 changes the bench as follows.

* A counted jump abandons the symbol being written in the model too. A symbol that the model completed at most 48 bus samples before the jump, or that has at most (SETTLE + 16) / 8 samples left, may be sent, with its data unchecked, or may never come.
* Each jump that abandons a symbol leaves six symbol ring words of the model's count undecided.
* No window segment may leave before the ring word holding its last sample is written. For a window flagged by a jump, a word counts as written when it is at or behind the furthest time written since reset.
* Window samples carried before the latest jump are unspecified in the model, as :doc:`specification` states.
* ``ID`` reads 0x47454303, so ``test=workload``, ``test=ready_random``, ``test=registers`` and ``test=core_reset`` fail on the revision 2 RTL on that read alone.
* On the revision 2 RTL, ``test=jump_hold`` fails with ``window 2 is not sent within 1200 cycles`` and ``test=jump_symbol`` reads ``STATUS`` 0x00000301 after the first step. On revision 3, ``test=jump_hold`` measured 1,053 cycles for the first window and 1,075 and 2,128 for the pair, and 111 cycles from the last word of the window taken after the jump to its last beat.

Results
-------

On revision 3 (the copy that ``make source`` builds from commit b9698da's patches), ``signoff run signoff/glasseye_chn.toml -j 4 --only lock,design,bench,coverage,mutants`` passed every check: every run passes with ``bench_input_msps`` = 819.1, 99.7% of lines and 94.9% of branches (94.7% by the ``design.json`` runs alone), and 28 of 30 mutants over all modules and 20 of 20 in control logic (27 of 30 and 19 of 20 by the ``design.json`` runs alone); the survivors are those of ``nco`` and ``sincos`` below.
Without the pause before ``test=dropped``'s jump, the ``drain`` borrow compare survived too (27 of 30).

The figures below come from the sign-off of run 13, the release run of release 1.0 (``make signoff`` from a clean checkout of commit c50b8a7, then ``signoff run signoff/glasseye_chn.toml --release``), whose databases and figures equal those of run 12 (commit f9e44e5, which holds the four runs added in commit 566edcd).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - every run passes; ``bench_input_msps`` = 819.1 against the goal of 819.0
   * - mutants
     - 28 of 30 caught over all modules (one more proved equivalent), 20 of 20 in control logic; by the ``design.json`` runs alone, which is what binds at a release, 27 of 30 (90.0%) and 19 of 20 (95.0%); the survivors are ``nco`` and ``sincos`` below
   * - coverage
     - 99.7% of lines and 94.8% of branches (94.6% by the ``design.json`` runs alone); in CI
   * - gate-level bench, synthesised and final netlists
     - every run passes from three random starts and from all ones
   * - RTL comparison of the final netlist
     - every output, clock, reset and macro input proved equal to the RTL, and 9,090 of 9,107 registers' next states; the other 17 (``u_hb2`` pipeline bits) show no difference in 64 random runs of 20,000 cycles

Release 2.0 (revision 3) was signed off by run 22 (``runs/r22-release-2.0.rst``) and again by run 24 (``runs/r24-release-2.0-rebuild.rst``), whose build holds the committed views: run 24's sign-off at commit 5ae0dc5 passed ``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``rtl`` with the same figures as run 22's, which at commit df0f3ed passed ``bench`` (the 12 runs of ``design.json``, ``bench_input_msps`` = 819.1), ``coverage`` (99.7% of lines and 94.9% of branches, 99.7% and 94.7% by the ``design.json`` runs alone), ``mutants`` (28 of 30 and 20 of 20 in control logic, 27 of 30 and 19 of 20 by the ``design.json`` runs alone; the survivors are those of ``nco`` and ``sincos`` below), ``gatesim`` (the 12 runs on the synthesised and the final netlist from three random starts and from all ones) and ``rtl`` (241 of 241 outputs and 9,118 of 9,135 registers' next states proved equal to the RTL, the other 17 in ``u_hb2`` without a difference in 64 random runs of 20,000 cycles) on the netlists of its build.

The figures below come from ``signoff run signoff/glasseye_chn.toml -j 4 --only bench,coverage,mutants``, once on a clean export of commit b342f07 and once on the tree of the next commit, which adds the last four runs, before it was committed.

.. list-table::
   :header-rows: 1

   * - check
     - b342f07
     - with the four runs
   * - bench (``design.json`` runs)
     - 11 runs pass
     - 11 runs pass
   * - extra runs
     -
     - 4 runs pass, taking 6.1 s (``dropped``), 2.7 s (``ready_hold``), 1.0 s (``jumps``) and 1.2 s (``reset_seed``) one at a time
   * - coverage
     - 99.7% of lines, 94.6% of branches
     - 99.7% of lines, 94.8% of branches
   * - mutants
     - 27 of 30 over all modules, 19 of 20 in control logic
     - 28 of 30 and 20 of 20, or 27 of 30 and 19 of 20 from the ``design.json`` runs alone, which is what a release counts
   * - time of the three checks, 4 cores
     - 4 min 15 s
     - 6 min 1 s

``test=dropped`` catches the ``drain`` survivor (the borrow compare) and ``test=jumps`` the ``halfband_mac`` survivor (the spacing flag).
Each new check was also seen to fail on a bad input, using copies of the RTL outside the tree or a changed hold:

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - failure
   * - ``dropped``
     - borrow compare with bit 0 of its constant inverted
     - symbol 4 body sample 0 differs
   * - ``dropped``
     - drop event tied low
     - ``STATUS`` lacks ``SYM_DROPPED`` and ``SYM_ERRORS`` reads 4 for 5
   * - ``ready_hold``
     - hold of 14,500 cycles
     - the window arrives with ``fft_error``
   * - ``jumps``
     - ``halfband_mac`` spacing flag stuck clear
     - ``SYM_LATE`` clear and ``SYM_ACTIVE`` set
   * - ``jumps``
     - counters wrap instead of stopping
     - ``TIME_JUMPS`` reads 108 for 65,535
   * - ``jumps``
     - a count wins over a write in the same cycle
     - ``TIME_JUMPS`` reads 2 after a write and one jump
   * - ``jumps``
     - a write leaves the count of its own cycle
     - the flag and the count step at the same offset
   * - ``jumps``
     - a clear wins over a set in the same cycle
     - the flag and the count step at the same offset
   * - ``reset_seed``
     - ``seen`` in ``nco`` not cleared by reset
     - ``TIME_JUMP`` set and ``TIME_JUMPS`` reads 1 after a reset

In a copy of the bench with the hold length as a plusarg, the case of ``test=ready_hold`` passes up to 13,400 cycles and fails at 13,600, counted from the symbol's completion as the model sees it, with the segment ready 56 cycles later.
The specification leaves 13,088 cycles from the segment becoming ready.

Open weaknesses
---------------

The mutant survivors and the cases that no run reaches yet are listed here until a test covers them.

* Survivor in ``nco`` (``restart`` not cleared by reset), proved equivalent.
  ``formal/run.sh`` shows that this copy agrees with ``nco`` at every output in every cycle, from any common start state, with the sample, ``freq``, ``phase_offset`` and ``reload`` inputs free (``nco_proof``, k-induction at depth 1), and for resets of any length (``nco_any_reset``).
  After a reset edge the mutant's ``restart`` can carry a trigger, start a seed run and arm the seed while the RTL's stays disarmed (``nco_cover`` reaches both).
  ``seen`` is low until the first sample, which is a trigger itself, so ``match`` stays low in both and the restart it causes reloads the seed generator in both.
  No bench run can kill it, and it stays a survivor in the mutant figures above, as the sign-off counts it.
* Survivor in ``sincos`` (the second valid bit not cleared by reset), a miss at the module's outputs that no port shows.
  ``reset_sync`` delays assertion and release alike, so the three edges that the interface requires at the pin reach the module as three low edges.
  After such a reset ``out_valid`` agrees in every cycle, and ``out_sin``, ``out_cos`` and ``out_side`` agree whenever ``out_valid`` is high (``sincos_proof``, pdr).
  They do not agree in every cycle: if ``in_valid`` was high just before the reset, the stale bit loads the result registers at the second reset edge, and the data outputs differ from the RTL's while ``out_valid`` is low, until the next valid result (``sincos_strict`` fails as expected, with its trace in ``build/formal/sincos_strict/engine_0/trace.vcd``; in it ``out_sin`` reads 0x0 against 0x8).
  ``u_mixer`` takes them only under ``in_valid``, and with ``sincos`` feeding a ``mixer`` as ``u_nco`` feeds ``u_mixer`` every mixer output agrees in every cycle (``sincos_mixer_proof``), so no bench run at the block's ports can kill it; it stays a survivor in the mutant figures.
  A one-edge reset, shorter than the interface allows, shows the mutant at ``out_valid`` and at the mixer (``sincos_short_reset``, ``sincos_mixer_short_reset``).
* Only ``TIME_JUMPS`` is run to 65,535. The other counters would need 65,535 symbols or windows.
* Release 1.0 (revision 1) sends a symbol read once a ring's worth of words has been written since its first word with ``fft_error``, although none of its words was overwritten (symbol 3 in ``test=dropped``), and its bench accepts either outcome there. Revision 2 removes this.
* Revision 2's rule gives no upper bound on when a word is read while ``fft_ready`` is low, so the two windows that ``test=ring_edge`` holds on the port are expected clean by the test's own setting, backed by a plan check that they reached the port long before their words could be replaced.
* The model takes ranging ring word X + 512 as the only replacement of word X. After a backward time jump another word could overwrite it, and no run does that.
  A window taken after a forward jump, over words written before it, gets ``fft_error`` from the design's time rule (:doc:`specification`, Drain and FFT port). The model flags only the windows queued when a jump arrives, so it would expect such a window clean, and no run takes one.
* The six extra runs count for coverage and mutants but not at a release, which counts only the runs in ``design.json``, so ``test=jump_hold`` and ``test=jump_symbol`` do not count there.
* ``test=jump_symbol`` does not wait past each abandoned symbol's would-be end, which would cost about 13,000 cycles a case, so that the symbol is never sent rests on the port staying silent, ``SYM_ACTIVE`` clear and ``SYM_DONE`` at zero.
* The model leaves six symbol ring words undecided after each jump that abandons a symbol, and its window for either outcome at a symbol's end is set in bus samples and was run at 100% fill only. ``test=dropped`` pauses the bus before its jump so that its offset is exact, and only that run kills the ``drain`` borrow mutant; no checked 4K symbol ends on the macro where that mutant changes a 4K base.
* The model's segment check is one-sided (a segment never leaves early), with no upper bound outside ``test=jump_hold``'s own bounds, and it takes every word behind the furthest written time as written.
* Halfband 3 keeps its pair and centre delay lines apart, so near a jump its outputs differ from the literal formula. The specification leaves those values open.
* The floorplan, scan shift and clock-tree checks and the flow's constraint read leave out spares by their name prefix alone, so a working flop named ``spare_*`` would pass them; only ``scripts/check_spares.tcl`` shows that the cells with that prefix are tied and open, and it runs only where ``SPARE_PLAN`` names a plan.
* ``tests/spares_missing_cluster`` fails the distance rule only because the cluster it removes, the busiest, leaves cells beyond 20 um; the other two rules it names fail whichever cluster is removed.
* ``scripts/check_spares.tcl`` does not compare the spares' places with the plan, since the routing rounds move spares on purpose, and a fix that takes a spare must update the plan or the check fails.
* The sign-off ``rtl`` check proves 9,090 of 9,107 registers' next states in runs 12 and 13; the other 17 rest on random cycles.

Formal proofs of the survivors
------------------------------

``formal/run.sh [folder]`` (``build/formal`` by default, ``make formal``) builds the two survivors and one killed ``nco`` mutant from ``rtl/`` by script (``formal/mutate.py``), runs twelve SymbiYosys checks four at a time, and exits non-zero unless every proof passes, every cover is reached, and every bad input and the ``sincos_strict`` finding fail at the expected outputs with a trace; a missing tool, a time-out or an undecided result fails it.
Each check starts the RTL and its mutant from one arbitrary common state with ``scan_en`` low, lets every reset cover no fewer than three ``clk`` edges (``formal/reset_rule.sv``), and compares outputs from the third edge of the first reset on.
The clock gates use the kit's gate model reduced to clock enables by ``formalff -declockgate``, which ``clock_gate_proof`` checks against a clock-enable register (an ungated register fails it).
The bad inputs are a one-edge reset for ``sincos``, and for ``nco`` the mutant with ``seen`` not cleared by reset, which ``test=reset_seed`` kills; it fails at ``time_jump`` (``nco_seen``).
The runner took 221 s on four cores; CI runs it.

Own checks
----------

These checks cover what the sign-off command does not.
Each has bad inputs that it must reject, and ``scripts/checks.sh`` runs them all on a build.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - bad inputs
     - result
   * - ``scripts/scan_shift.sh``
     - shifts ``LENGTH`` + 200 random bits through all nine chains at once in test mode (Icarus, cell models from the SS Liberty, own clock gate model) and checks every bit at ``scan_out`` with the chain's inversion parity
     - ``tests/scan_broken_chains/run.sh``: two scan inputs swapped, one cut, one flop listed on the wrong chain, a header one flop too long; ``tests/spares_foreign_scan_flop/run.sh``: a scan flop that is not a spare, on no chain
     - the placed and the clock tree databases of run 4 (fill added to the second) pass all nine chains in 2 to 4 minutes, and the final netlist of runs 12 and 13 passes them too; the four broken copies fail; releases 1.0, 1.1 and 1.2 pass, and ECO 3's final netlist passes with its 44 spare scan flops left out (run 19); the foreign flop fails
   * - ``scripts/reset_states.sh``
     - four-state RTL run through a power-up reset, traffic, ``rst_n`` alone with an access in flight and ``cfg_rst_n`` alone; every control output must be known from the cycle the interface defines it
     - ``tests/reset_unreset_flops/run.sh``: the reset taken out of the FFT head valid and of the descriptor queue count
     - 14 outputs pass in about 15 s; both copies fail; in CI
   * - ``scripts/check_clock_tree.tcl``
     - clock insertion from the port's loads and skew over every register and SRAM clock pin at SS, per clock, and each port register group against the mean arrival at SS and FF (listed, not judged); every clock pin takes exactly one clock, except the tied-low clock pins of spares, which are left out
     - the placed database, whose clock nets are unbuffered; ``tests/spares_foreign_flop/run.sh``: a scan flop and a plain flop, not spares, with their clock pins tied low
     - run 13 (release 1.0), as run 12: 255.2 ps and 67.3 ps for ``clk``, port registers within 13.4 ps of the mean; the placed database fails; releases 1.0, 1.1 and 1.2 and ECO 3 pass (8,944 clock pins, and 88 spare clock pins left out on ECO 3, run 19); the two foreign flops fail
   * - ``scripts/check_floorplan.tcl``
     - utilization, outline and aspect, pin edges and chain partners, macros, channels, routing layers, scan flops, SLVT share and the scan chains; spare flops are left out of the scan flop and chain rules
     - ``tests/cases/``: swapped chain partners, a wide SLVT share, broken chains; ``tests/spares_foreign_flop/run.sh``: a plain flop and a scan flop that are not spares, on no chain
     - in CI on the placed database; releases 1.0, 1.1 and 1.2 and ECO 3 pass (88 spare flops left out on ECO 3, run 19); the foreign flops fail as one plain flop and one scan flop on no chain
   * - ``scripts/flat_pair.tcl``
     - flat timing of two abutted copies with their SPEF, 80 ps of skew either way, at SS and FF
     - ``tests/flat_pair_long_abutment``, ``tests/flat_pair_wide_skew``
     - run 4 missed hold at FF by 4.1 ps (R3); runs 12 and 13 hold by 50.0 ps at FF with 310.8 ps of setup at SS; both bad settings fail
   * - ``scripts/check_spares.tcl``
     - ECO 3's spares against ``spare_plan.txt`` and ``eco_flow/spare_recipe.tcl``: every planned cell and tie net present, of its master and placed; each cluster exactly the recipe and its two tie cells; every spare input on a tie net of its own cluster that reaches nothing outside it; every spare output open; every logic cell within ``spare_bound`` (20 um) of the centroid of a cluster; run when ``SPARE_PLAN`` is set
     - ``tests/spares_missing_cluster``, ``tests/spares_floating_input``, ``tests/spares_connected_output``, ``tests/spares_crossed_tie``, ``tests/spares_bad_plan`` (a garbled line, an empty plan, a missing plan)
     - run 19: ECO 3's final database passes in about 6 s with 44 clusters, 836 cells, 1,628 tied inputs, 748 open outputs and a largest distance of 17.26 um; without the busiest cluster 514 cells lie more than 20 um from one (up to 25.1 um); every bad input fails
   * - ``tests/unclocked_register/run.sh``
     - the flow's constraint read (``flow/read_constraints.tcl``), which allows unclocked register pins on spare cells only, passes on the build as it is
     - the same build with a flop that is not a spare, its clock pin tied low
     - run 19: ECO 3's final database reads cleanly with its 88 tied spare clocks, and ``extra_flop/CLK`` is rejected

The four-state run showed that the register request level in ``cfg_clk`` is unknown until ``cfg_rst_n`` is first asserted, which is the reason for the power-up order under Resets in :doc:`interface`.
