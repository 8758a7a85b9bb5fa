Run 21: release 2.0, revision 3 laid out by a new run
=====================================================

Revision 2 (releases 1.1 to 1.3) had two faults in its logic, rows F1 and F2 of the design review.
A window queued or being sent at a backward timestamp jump waited for the bus time to come round to its last words again, since a segment counted as ready only against the newest ring write's stamp.
A jump that kept the decimated step at eight left the open symbol running.
Revision 3 mends both (``eco/eco4-rtl.patch``, ``eco/eco4-bench.patch``), and release 2.0 is its layout.

Why a new run and not a change of metal
---------------------------------------

The mend of F1 needs a second ring stamp that only moves forward: a 27-bit register loaded under an enable when a write's stamp is at or past it, and a second 27-bit comparison for the segment.
Mapped by ABC onto the spare kinds alone (NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2 and inverters), the added logic is 220 cells: 28 flops, 27 of them with an enable that the spare flops do not have, 55 inverters, 28 NAND2, 27 NOR2, 24 AOI22, 19 OAI22, 17 AOI21, 14 OAI21 and 8 XOR2 or XNOR2.
The enables need about 27 more cells as multiplexers in front of the spare flops.
F2 needs one flop and a few gates.

The drain's stamp and segment registers lie at x 114 to 125 um and y 158 to 180 um in release 1.0's placement, which no later release moved.
Release 1.3's spare list (``views_eco3/glasseye_chn_spares.csv`` at commit ea2c28a) gives these clusters around them:

.. list-table::
   :header-rows: 1

   * - clusters within
     - clusters
     - flops
     - AOI22
     - all gates
   * - 30 um
     - 7
     - 14
     - 7
     - 119
   * - 50 um
     - 19
     - 38
     - 19
     - 323
   * - 70 um
     - 27
     - 54
     - 27
     - 459

Within 50 um the clusters hold too few flops with room for the enables, and too few AOI22 for the comparison and the multiplexers together.
Beyond that the two 27-bit comparisons would chain cells of clusters up to 70 um apart through the datapath band at 1.125 GHz, and the 28 flops would add clock sinks to the frozen tree.
So the change does not fit the spares, and release 2.0 is a new run of the whole flow: synthesis of revision 3, the stages to the final database, the leakage recovery and the spare cells, from the tree's copy with the patches of ``eco/`` applied (``make source``).

First build
-----------

``make final NUM_CORES=8`` built revision 3 from the copy in 98 min, of which detailed routing took 69 min and ended with no violation.
Global routing ended at setup -30.0 ps (TNS -186.4) and hold +10.2 ps with no overflow, against -15.3 ps (TNS -51.8) in run 12, release 1.0's flow on revision 1; the worst paths were the select registers into ``read_word``.
The final database missed three targets:

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - target
   * - setup, func SS
     - -13.7 ps, ``u_reset_sync/second_stage`` to ``fft_valid``
     - 0
   * - hold, func FF
     - -9.9 ps, ``fft_ready`` to ``u_drain/u_output_queue/used[1]``
     - 0
   * - clock skew at SS (``scripts/check_clock_tree.tcl``)
     - 84.3 ps, ``u_sincos/side_partial[4]`` (214.9 ps) to ``u_drain/read_lane[1]`` (299.2 ps)
     - at most 80
   * - port registers against the mean arrival, SS
     - ``fft_*`` groups +24.1 to +39.5 ps
     - within 13.4 ps in release 1.0
   * - slew
     - 394.6 ps at ``u_drain/window_state[0]/SI``, a scan hop from ``u_drain/pack_lane0[31]``
     - 320

Both timing misses come from the clock of the drain band, south of the SRAM row, where the output queue and the reset synchronizer's second stage sit.
The tree builder's net repair put a repeater (``wire4415``) on the branch from the level buffer ``clkbuf_3_2_0_clk_regs``, at the row's north edge, to the band's six leaves, after the levels had been balanced:

.. code-block:: text

   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 1 buffers in 1 nets.
   [INFO CTS-0033] Balancing latency for clock clk

   32.6  128.3 ^ clkbuf_3_2_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
   40.1  168.5 ^ wire4415/Y (BUFx16f_ASAP7_75t_SL)
   33.2  201.7 ^ clkbuf_leaf_68_clk_regs/Y (BUFx12_ASAP7_75t_SL)
    7.2  208.9 ^ u_drain/u_output_queue/used[1]$_SDFF_PN0_/CLK

Every register of the band therefore had one stage more than the rest, and the port registers there arrived 24 to 39 ps after the mean that the port budgets are taken from.
``flow/cts.tcl`` moves a level buffer whose children all lie over 60 um away to them, but the repeater, its only child, stood at (78.6, 55.4) um, inside the SRAM row and 58.7 um away, so the report of that step was empty, and legalisation then put the repeater at the row's south edge.
The leakage recovery then refused the final database, since it starts only from one within the slew and capacitance limits (``FLW-0093``), so the later stages did not run.

Second build: the repeater removed
----------------------------------

``flow/cts.tcl`` now removes the net repair's repeaters (``remove_clock_repeaters`` in ``flow/clock_leaves.tcl``) before it gathers far level buffers, so that ``clkbuf_3_2_0_clk_regs`` moved to the drain band's six leaves and the branch crosses the SRAM row on one wire from ``clkbuf_0_clk_regs``:

.. code-block:: text

   removed wire4415             at (78.6, 55.4) um, 6 loads moved to clknet_3_2_0_clk_regs
   moved  clkbuf_3_2_0_clk_regs                    from (78.0, 114.1) to (88.3, 3.8) um: 6 children, the nearest 113.1 um away

The build ran from the clock tree on in a separate worktree, with the stages before it taken from the first build, whose stamps were unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - second build
   * - FFT port registers against the mean, tree stage (placement parasitics), SS
     - +6.6 to +21.3 ps
     - -6.2 to +5.7 ps
   * - global routing, after repair
     - setup -30.0 ps (TNS -186.4), hold +10.2 ps
     - setup -7.4 ps (TNS -20.3), hold +5.3 ps, no overflow
   * - detailed routing
     - 69 min, 0 violations
     - 61 min, 0 violations
   * - final setup, func SS
     - -13.7 ps
     - +0.9 ps
   * - final hold, func FF
     - -9.9 ps
     - -0.7 ps, ``chain_in_q[7]`` into the chain register
   * - clock skew at SS
     - 84.3 ps
     - 76.1 ps (at most 80)
   * - FFT port registers against the mean, final, SS
     - +24.1 to +39.5 ps
     - -10.2 to +3.1 ps
   * - pins over the slew limit (320 ps)
     - 1 (394.6 ps)
     - 5, at most 320.8 ps, all loads of ``u_drain/u_sincos/place3315`` (BUFx10 SLVT, 96 loads)

The ECO stage cannot make an SLVT buffer faster, so the five pins stayed over the limit and the leakage recovery again refused the database.
The long scan hop of the first build was within the limit here.
Global routing's repair now works to a slew margin of 40% instead of 30% (``flow/groute.tcl``), since this net of 96 loads, repaired to 30% below the limit at the global route's estimate, read 0.3% over it extracted, as run 10's net of 104 loads had read 35% above its estimate.

Third build: a slew margin of 40%
---------------------------------

``flow/groute.tcl`` repairs slew to a margin of 40%, and the build ran again from global routing on.
The repair found 384 slew violations against 186, and inserted 596 buffers in 306 nets against 225 in 125.
Global routing ended at setup -18.2 ps (TNS -89.5), hold +5.8 ps and no overflow: the added repeaters on the ``scan_en`` tree to the clock gates cost 11 ps there (``scan_en`` to ``u_drain/u_mixer/u_gate_early/u_cell``, -18.2 ps), which the ECO stage's swaps took back.
Detailed routing took 75 min and ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - third build
   * - pins over the slew limit
     - 5
     - 0 (sign-off ``electrical`` 13 of 13)
   * - final setup, func SS
     - +0.9 ps
     - -5.1 ps, ``fft_ready`` to ``u_drain/u_output_queue/head[13]``; sign-off ``slack`` -5.2 ps, 3 of 19,405 endpoints
   * - final hold, func FF
     - -0.7 ps
     - -1.3 ps, ``chain_in_q[7]`` into the chain register; sign-off ``slack`` -1.4 ps, 2 of 19,399 endpoints
   * - clock skew at SS
     - 76.1 ps
     - 77.5 ps
   * - FFT port registers against the mean, final, SS
     - -10.2 to +3.1 ps
     - -16.8 to -3.9 ps

The sign-off's checks ``slack``, ``clocks`` and ``electrical`` were run on the third build's final database alone (``signoff run signoff/glasseye_chn.toml --only slack,clocks,electrical -D build=build/glasseye_chn``):

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 206 s
           fail setup/func/SS: -0.005151 ns (at least 0), fft_ready to u_drain/u_output_queue/head[13]$_DFFE_PP_/D; 3 of 19405 endpoints miss, by 0.00679 ns in all
           fail hold/func/FF: -0.001437 ns (at least 0), chain_in_q[7] to u_chain_reg/chain_out_q[7]$_DFF_P_/D; 2 of 19399 endpoints miss, by 0.002162 ns in all
   PASS  electrical   13 of 13 items passed, 205 s

With the clock tree unchanged, the FFT port's registers came out 7 to 14 ps earlier against the mean than in the second build, where the routing of the first stages was different, and the setup from ``fft_ready``, whose budget is taken from the mean, went below zero.
The register tree gives these registers no branch of their own, so their place against the mean follows the tree's wiring across the SRAM row; the chain register has such a branch, timed to the mean (``branch_port_registers``), and its inputs keep the thin hold margin that release 1.0 had (+1.6 ps there).
The sign-off's ``clocks`` check passed on it (16 of 16).
``make signoff`` then went on to the leakage recovery (``make recover``) on this database: it swapped 19,633 cells in 13 rounds and left setup at -5.13 ps and hold at -1.26 ps, as it found them, with no pin over a limit, and shift mode at +553.9 ps of setup and +8.95 ps of hold.
So the stage runs on revision 3 from the new Makefile; its leakage was not measured, and the spare stage, views and sign-off of a closed build were not run in this session.

What is next
------------

* A branch of its own for the FFT port's registers in the drain band, fed like the chain register's from the tree buffer that lands them nearest the mean at SS and FF, so that their arrival no longer follows the crossing's wiring.
* More hold margin at the chain inputs than the port hold repair's 15 ps at placement parasitics, which the second and third builds lost by extraction (-0.7 and -1.3 ps).
* Then the leakage recovery, spares, views and sign-off of that build, and the release run from a clean checkout.
