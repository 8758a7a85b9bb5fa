Run 10: RTL of 468f6da and the ECO stage
========================================

Run 10 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 468f6da, which registers only the data bits of halfband 3's preset and of the first middle rows.
Before its ECO stage began, ``flow/eco.tcl`` and ``flow/load.tcl`` in the clone were replaced by those of commit 38bb736 (neighbour wires taken out, a retry on DRT-1231, constraints read after the SPEF), so the run is not a clean checkout of a single commit.
Its detailed routing was stopped for 41 minutes while run 9's ECO routing needed the memory.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed route
     - 0 violations, 127 minutes wall time of which 41 stopped, 22.6 GB
   * - routed database, constraints after the SPEF
     - setup -41.1 ps (TNS -54.8), hold -22.3 ps (TNS -250.0), 23 slew pins
   * - ECO, functional session
     - slew to 0 (8 buffers on 6 nets), 1 hold buffer (``RSZ-0064``), 74 input-port delay cells; setup -41.1 ps (TNS -360.9), hold -16.9 ps
   * - ECO, shift session and routing
     - 111 new or resized cells, 3,946 nets routed again (neighbours included); 10,350 violations after the first pass, against 1,833 in run 9, and not finished

Setup and hold
--------------

The setup miss is a chain path whose delay cell from the global route's port hold repair stood far from its flop:

.. code-block:: text

   544.0  804.6 v input external delay
   103.1  909.3 v hold4495/Y (HB4xp67_ASAP7_75t_R)
    48.8  958.1 v input100/Y (BUFx2_ASAP7_75t_L)
   155.3 1113.4 v port_hold_445647/Y (HB4xp67_ASAP7_75t_R)
          -41.1   slack (VIOLATED)

Commit 6d07689 puts these cells beside the pin they drive.

The hold misses are on ``fft_ready`` into the output queue's counters (``used``, ``stored``, ``read_pointer``).
At FF the reference flop's clock arrives at 146.0 ps and the counters' at 214.7 ps, so the shortest path of 63.7 ps from the port misses by 20 ps.
On ``head[129]`` and ``head[132]`` the window is closed, with -7.3 ps of hold and -29.4 ps of setup, so delay cells cannot help and the output queue's clock must come closer to the reference.

Run 10 did not reach its final stage: it was still in the ECO's routing when the working session ended, so the RTL comparison of the new RTL has been judged on its synthesised netlist only (8 of 8 items, commit 468f6da).
Taking out the neighbours' wires made the ECO's routing longer, not shorter, and the next run must show whether it also avoids DRT-1231.
