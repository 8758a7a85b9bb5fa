Verification
============

The testbench ``glasseye_chn_tb`` drives the block at its ports and checks every unit on the FFT port against a bit-exact reference model.
The model (``tb/glasseye_chn_model.sv``) was written from :doc:`specification` and :doc:`interface` alone.
It works on sample sequences rather than cycles, because the pipeline latencies are not part of the specification.
It computes the NCO phase from the timestamp, the mixer, the three halfbands with the decimation rule, the symbol grid and the rotated ranging windows, and it marks the decimated samples that the specification leaves open.
A checked unit that holds an unspecified sample fails its run, so every test is planned clear of resets, jumps and NCO writes.

Runs
----

Each run ends in ``BENCH PASS`` or fails, and has a watchdog.
``signoff run signoff/glasseye_chn.toml --only bench`` runs all of them with the clock at 889 ps.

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

Results
-------

The bench and mutant figures come from ``.ci/run`` on a fresh clone of commit 8433199, and the coverage figures from ``signoff run --only coverage`` on commit 11e56d2.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 11 runs pass, 28 s in total; ``bench_input_msps`` = 819.1 against the goal of 819.0
   * - mutants
     - 27 of 30 caught over all modules, 19 of 20 in control logic; both bars met
   * - coverage
     - 99.7% of lines and 94.6% of branches; in CI since commit 0ddde18
   * - gate-level bench, synthesised netlist
     - every run passes from three random starts and from all ones (sign-off run of run 4)
   * - gate-level bench, final netlist of run 4
     - 10 of 11 runs fail; the context table's clock had been hung on a gated branch (see ``runs/r04-first-full-pass.rst``)

Open weaknesses
---------------

The mutant survivors and the cases that no run reaches yet are listed here until a test covers them.

* Survivor in ``drain`` (a constant bit of the symbol ring's macro borrow compare). No run wraps the symbol ring at an offset that exposes it.
* Survivors in ``nco`` (``restart`` not cleared by reset) and ``sincos`` (a valid bit not cleared by reset). ``restart`` is a one-cycle pulse, so the first matters only when a reset meets a seeding trigger in the same cycle, which no run arranges. The second lets one stale sample into the mixer and halfband 1 just after a reset, where the specification leaves the decimated samples open.
* Survivor in ``halfband_mac`` (the flag that keeps outputs two inputs apart stuck clear). It only matters after a jump, where the specification leaves the decimated samples open, so no run can observe it.
* Counters stopping at 65,535, ``SYM_DROPPED`` (five queued 2K symbols), and the races where a register write meets a counter increment or a sticky bit being set are not run.
* The 12,000-cycle ``fft_ready`` hold is run with 2K symbols at 95% fill, not in the binding case of a 4K symbol at 100% fill.
* Halfband 3 keeps its pair and centre delay lines apart, so near a jump its outputs differ from the literal formula. The specification leaves those samples open.
* The sign-off ``rtl`` check reports 68 halfband 3 accumulator bits whose next state differs from the RTL on run 4's final netlist, with 16 RTL and 17 netlist registers left without a partner. No bench run on either netlist shows a difference, and the cause is not found yet.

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
     - ``tests/scan_broken_chains/run.sh``: two scan inputs swapped, one cut, one flop listed on the wrong chain, a header one flop too long
     - the placed and the clock tree databases of run 4 (fill added to the second) pass all nine chains in 2 to 4 minutes; the four broken copies fail
   * - ``scripts/reset_states.sh``
     - four-state RTL run through a power-up reset, traffic, ``rst_n`` alone with an access in flight and ``cfg_rst_n`` alone; every control output must be known from the cycle the interface defines it
     - ``tests/reset_unreset_flops/run.sh``: the reset taken out of the FFT head valid and of the descriptor queue count
     - 14 outputs pass in about 15 s; both copies fail; in CI
   * - ``scripts/check_clock_tree.tcl``
     - clock insertion from the port's loads and skew over every register and SRAM clock pin at SS, per clock
     - the placed database, whose clock nets are unbuffered
     - see the runs table
   * - ``scripts/check_floorplan.tcl``
     - utilization, outline and aspect, pin edges and chain partners, macros, channels, routing layers, scan flops, SLVT share and the scan chains
     - ``tests/cases/``: swapped chain partners, a wide SLVT share, broken chains
     - in CI on the placed database
   * - ``scripts/flat_pair.tcl``
     - flat timing of two abutted copies with their SPEF, 80 ps of skew either way, at SS and FF
     - ``tests/flat_pair_long_abutment``, ``tests/flat_pair_wide_skew``
     - run 4 missed hold at FF by 4.1 ps (R3); both bad settings fail

The four-state run showed that the register request level in ``cfg_clk`` is unknown until ``cfg_rst_n`` is first asserted, so :doc:`interface` now requires both resets at power-up with ``cfg_rst_n`` released first.
