Far clock sinks, input-port hold and the global route
=====================================================

Run 8 took the netlist of the frozen RTL to global routing on a new machine, with two fixes for misses of run 4 and run 7b.
It stopped at global routing five times before the flow of commit 7053112 went through.

Far clock sinks
---------------

Run 4 missed the TT clock slew limit of 60 ps on 31 clock pins.
We read the tree of run 8 with the TT libraries at placement parasitics and found 14 pins over the limit, worst 111.6 ps at ``u_drain/u_mixer/u_gate_sum/u_cell/CLK``.
Each sat on a leaf net that the tree builder had stretched to a far sink:

.. code-block:: text

   clknet_leaf_82_clk       driver clkbuf_leaf_82_clk      loads 3   bbox 48.4 x 107.8 um
   clknet_leaf_3_clk_regs   driver clkbuf_leaf_3_clk_regs  loads 30  bbox 25.4 x 97.5 um
   clknet_leaf_66_clk_regs  driver clkbuf_leaf_66_clk_regs loads 6   bbox 11.8 x 97.7 um

The leaf buffer drives these sinks well (17 to 30 ps at its output), and the wire makes the slew.
``flow/clock_leaves.tcl`` now moves every sink more than 35 um from its leaf buffer to the nearest leaf of the same tree, that is, with the same source through the same number of buffers.
A sink with no such leaf within 35 um, or at half its distance, gets a repeater halfway.
In run 8 this moved 17 sinks and split two (``reports/cts_far_sinks.rpt``).

.. list-table::
   :header-rows: 1

   * - TT clock slew at placement parasitics
     - pins over 60 ps
     - worst
   * - tree as built
     - 14
     - 111.6 ps
   * - far sinks moved (limit 45 um)
     - 1
     - 111.6 ps
   * - far sinks moved, repeater where none is near (limit 35 um)
     - 0
     - 41.6 ps

The register arrivals at SS stayed at 265.9 to 341.0 ps.

Input-port hold
---------------

In run 7b hold repair left -32.9 ps on paths from input ports (``RSZ-0064``), because the port's net has no driving cell that it can buffer.
``flow/port_hold.tcl`` puts an HB delay cell in front of each capturing pin instead, sized from the Liberty delays, and judges every cell by the timer once placed.
A cell that leaves its pin less than 5 ps of setup is made one size smaller, or taken out.
The window is narrow: a delay cell costs the SS setup about 2.5 times what it gives the FF hold, and the chain register's paths keep 55 to 95 ps of setup.
On run 8's tree at placement parasitics, hold went from -23.4 ps (TNS -490.2) to -2.2 ps (TNS -2.6) with setup unchanged at -1.5 ps.
At global routing, 33 cells stayed, and two pins of the output queue (``used[1]``, ``stored[0]``) were left to the ECO stage because even the smallest cell took their setup.

Global route
------------

With the far sinks moved, the incremental global route under the repairs broke, always on the same edge:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (215, 286) usage=65518 limit=3300
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

It stopped once during hold repair, once at the end of the incremental route after hold repair (with the clock tree's non-default rules taken off, which did not help), and once at the end of the incremental route after setup repair alone.
The usage value is 18 below zero, wrapped.
A copy of the flow without the far-sink moves went through the same incremental route, so the moves set it off, although we did not find which net.
A probe of the repairs against the global route's parasitics without the incremental mode, followed by a second full global route, ran cleanly, and ``flow/groute.tcl`` now does that.
The ECO stage routes globally in full for the same reason.

.. list-table::
   :header-rows: 1

   * - global route, flow of commit 7053112
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
   * - before repair
     - -36.3 ps
     - -990.5 ps
     - -2.9 ps
     - 0
   * - after repair and the second route
     - -14.4 ps
     - -14.5 ps
     - +3.7 ps
     - 0
   * - without the far-sink moves, incremental route (for comparison)
     - -6.5 ps
     - -12.8 ps
     - -13.0 ps
     - 0

The last setup miss is ``u_drain/sram_macro[0]`` to ``u_drain/read_word[119]``, a select register with a buffered fan-out of 128 read bits.
Detailed routing of this database was not run here; the next run is the whole flow from a clean checkout.
