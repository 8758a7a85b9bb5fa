First full pass
===============

Run 4 took the stitched placement through the clock tree, global and detailed routing, the final database and the GDS, and then through the whole sign-off run in both modes.
Its clock tree stage was an early form of ``flow/cts.tcl`` (gates moved to their registers' centre, no cloning, chains not reordered), so the run is a record of what sign-off found, not a result to repeat.
The other stages are those of commit df13421, and the final stage was run again after the fix below (run 4b).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement (commit b149cf5)
     - +3.4 ps setup; 51,371 cells, SLVT 24.0%; nine chains of 1,106 to 1,107 flops and one of 83
   * - clock tree
     - clk registers at 267.6 to 393.7 ps; 8,113 hold buffers on 4,850 endpoints; +2.9 ps setup, +10.0 ps hold after repair
   * - global route
     - no overflow (M2 25%, M3 25% used); -35.1 ps before repair, -0.5 ps after; hold +14.7 ps
   * - detailed route
     - 0 violations after 7 iterations (four optimization, two guide tiles, one stubborn tiles), 110 minutes on 8 threads, 22.9 GB
   * - final (flow's own extraction)
     - +4.0 ps setup, +2.5 ps hold, 13 pins over the 320 ps slew limit
   * - GDS
     - 12 s; the SRAMs are empty cells taken from their LEFs

Sign-off
--------

``signoff run signoff/glasseye_chn.toml -D build=build/glasseye_chn`` passed lock, design, bench, coverage, size, goals, and had nothing failing under the pending rows of structure, crossings, placement, macros, grid, antenna, corners, parasitics, sdc, constrained and exceptions.
It found these misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - gatesim, power, ir
     - 10 of 11 bench runs fail on the final netlist (``register 100 reads 00000000``)
     - the SRAM branch hung the context table's clock on a buffer behind a halfband 3 clock gate
   * - equiv, rtl
     - ``u_ranging.u_context_table.u_macro/clk`` differs
     - the same
   * - rtl
     - 68 of 9,144 registers' next states differ (``u_hb3.accumulate[*].accumulator``)
     - not found yet; the proof leaves 16 RTL and 17 netlist registers without a partner
   * - routing, drc, lvs
     - 14,660 M2 minimum areas, 23,667 V1 enclosures by M2, 8 wires missing from the GDS
     - ``final.tcl`` extracted parasitics before writing the database, and extraction drops the routes' patches
   * - slack
     - hold in shift at FF -3.6 ps, ``rst_n`` to ``u_reset_sync/first_stage``
     - the flow dropped hold on the reset pins in every mode, so it never repaired the shift path
   * - electrical
     - 13 pins over 320 ps at SS, worst 349.2 ps on the mixer's ``sin_code`` net
     - the global route's estimate met the limit and extraction did not
   * - clocks
     - clock slew at TT 102.0 ps against 60 ps on 31 of 8,935 pins
     - long leaf nets of the run 4 tree
   * - record
     - no row in ``runs/signoff.csv``
     - no run recorded yet

The flat timing of two abutted copies (``scripts/flat_pair.tcl``) on run 4 passed setup and hold at SS and setup at FF, and missed hold at FF by 4.1 ps on three bits with the east copy's clock 80 ps late.
Each copy's chain ports had a zero minimum delay, so neither half carried any of the skew (review finding R3).

Fixes
-----

* The SRAM branch never takes a buffer behind a clock gate (``flow/cts.tcl``). With the gates cloned to the leaves no tree buffer lies behind one anyway.
* ``final.tcl`` writes the database, DEF and netlists before extraction. Run 4b, the final stage again on the same routed database, passed routing, drc and lvs (the deck on 80 of the 396 windows, with 28,032 markers in 16 rules that stock blocks also break).
* Timing the reset pins' hold at their clocks' mean arrival in the flow also moved their setup there, and run 7's clock tree stage then missed the test-mode bypass from ``rst_n`` to ``fft_valid`` by 193 ps at 889 ps. The change was taken back, and the shift-mode hold of ``rst_n`` into its synchroniser stays open for an ECO.
* The chain ports carry 45 ps each of the abutment skew in their minimum delays.
* Global routing repairs slew and load with 15% to spare.

These changes reach the design in the next full run; run 6 had already passed its clock tree stage with the stage of commit df13421.

Run 7b took these fixes, with the reset pins as in run 4, to global routing (commit 6eeb0ce).
Its clock tree equals run 6's, and setup after global routing is -5.3 ps.
Hold is -32.9 ps with 1,073.8 ps missed in all, on paths from the input ports into ``u_chain_reg`` (which now carry the 45 ps budget) and from ``fft_ready`` into the output queue.
The hold repair at global routing resized 29 cells and inserted no buffer on these paths (RSZ-0064).
A second ``repair_timing -hold -verbose`` on run 7b's database ran 230 iterations with 32 resizes and one buffer, stuck on the output queue's ``used[2]``:

.. code-block:: text

   -45.00  115.89 v input external delay
    41.18  157.85 v hold4439/Y (HB4xp67_ASAP7_75t_R)
    24.21  182.06 v input107/Y (BUFx2_ASAP7_75t_L)
     8.24  190.30 v u_chain_reg/chain_out_time[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                   -32.03   slack (VIOLATED)

``fft_ready`` drives about 140 output queue flops and its setup is also short (-5.3 ps), so delay on that net cannot help both.
The chain inputs each drive one flop with setup to spare, and already carry one HB4 from the clock tree stage.
The next step is a scripted hold fix with ``insert_buffer -load_pins`` and delay cells on the chain inputs, and a look at the ``fft_ready`` fan-out, before run 7 is routed to the end.
