First placements at 889 ps
==========================

We placed the full design three times with ``make place`` (6 threads) and judged each at detailed placement with the flow's constraints (``flow/constraints/flow.sdc``: 889 ps, 25 ps setup uncertainty, 5% derates, slow corner, ``test_mode`` and ``scan_en`` left free).
The outline came from the scan netlist at 53%: a die of 171.504 x 218.160 um (aspect 1.27), core utilization 52.5% at the floorplan.

Run 1: rst_n through the test-mode bypass
-----------------------------------------

The first placement (55 taps, commit 3a1e835 flow with the RTL of 00da17a) ended at -111.2 ps:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: fft_valid (output port clocked by clk)
        4   37.3  145.9  219.4  296.9 v u_reset_sync/_4_/Y (AO21x2_ASAP7_75t_SL)
        1    1.6   21.5   72.8  369.7 v u_drain/u_output_queue/_2149_/Y (AND2x2_ASAP7_75t_R)
                                -111.2   slack (VIOLATED)

The path runs from the reset pin through the reset synchronizer's test-mode bypass to the output gate of ``fft_valid``.
The flow leaves ``test_mode`` free, so this path is timed against the 889 ps bound on ``rst_n`` although it exists only in test mode.
The bypass mux also drives the whole reset tree, so its output slew was 146 ps.

Run 2: the reset output gate after the wire-length improver
-----------------------------------------------------------

With ``HB3_TAPS = 43`` (commit 933f28d) the worst path moved to the synchronized-reset flop that gates ``fft_valid`` at the south edge and ``desc_ready`` at the north, at -143.2 ps.
Two causes were found in the log and the path:

* the platform's don't-use list bars every scan flop, so the repairs could not size the ``SDFHx1`` that drives the reset net;
* ``improve_placement`` ran after the setup repair and lengthened the reset net again.

Run 3: repair after the improver
--------------------------------

The place stage now lets the repairs size scan flops and repairs setup once more after the improver (commit be1ddca).

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - worst setup slack, detailed placement
     - -143.2 ps
     - +10.3 ps
   * - total negative slack
     - -156.5 ps
     - 0
   * - worst setup slack, global placement (before repair)
     -
     - -195.9 ps
   * - placed cells, taps and macros aside
     - 51,378
     - 51,378
   * - cell area, taps and macros aside
     -
     - 7,818 um2
   * - SLVT share
     - 24.0%
     - 24.0%

.ci/run on a fresh clone of commit 8433199, with the same RTL and flow, placed the design again with the same figures (+10.3 ps, TNS 0, 51,378 cells, SLVT 24.0%), so the run repeats with its thread count pinned.

The worst pairs of units in run 3 are drain to drain (+10.3 ps), the reset bypass from ``rst_n`` to ``fft_valid`` (+18.4 ps) and ports into the drain (+29.8 ps).
The reset flop that gates both ``fft_valid`` and ``desc_ready`` keeps only 50 ps before the clock tree exists, and a copy of it beside each output would relieve it.

Not yet run: clock tree, hold repair, scan stitching, routing, and sign-off timing in ``func`` and ``shift`` at each corner.
The slack here rests on the SRAMs' typical-only timing and is an estimate.
