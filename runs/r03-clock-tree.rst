Clock tree at 889 ps
====================

The target is at most 350 ps of insertion delay and 80 ps of skew at SS over every register and SRAM clock pin of ``clk``, so that the chip can balance twelve copies.
We built the tree with ``flow/cts.tcl`` and judged each attempt at placement parasitics (``estimate_parasitics -placement``, clock wires on M5).
The figures in the tables below are the flow's ``cts_clock.rpt``: slow corner, 5% late derate, and the clock port's BUFx4 driver from the constraints included (about 52 ps).
``scripts/check_clock_tree.tcl`` measures without the derate and from the clock port's loads, which is how the target is judged (last section).

First tree: gates far from their registers
------------------------------------------

The first tree (placement 3 with the stock clock gate cell and settings close to the defaults) spread the registers from 318.5 to 434.0 ps.
The latest register sat behind the window rotator's table gate:

.. code-block:: text

   clkbuf_0_clk                               BUFx12_ASAP7_75t_SL    92.9  (87,115)
   clkbuf_leaf_9_clk                          BUFx12_ASAP7_75t_SL   196.3  (86,26)
   u_drain/u_sincos/u_gate_table/u_cell       ICGx1_ASAP7_75t_R     260.9  (93,114)
   clkbuf_3_3__f_u_drain\/u_sincos\/table_clk BUFx12_ASAP7_75t_SL   368.9  (87,25)
   u_drain/u_sincos/side_table[4]$_DFF_P_     SDFHx1_ASAP7_75t_L    434.0

Placement had left the gate at the centre of the die, near its enable logic, while its registers lay at the south edge.
The tree ran out to the gate and back, and the RVT x1 gate itself took 45 ps.
The tree builder also treats the 46 gates as sinks of a tree of their own and pads the free registers' tree to match it.

Gates at their registers
------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - clk registers (ps)
     - spread (ps)
     - tree buffers
   * - first tree
     - 318.5 to 434.0
     - 115.5
     -
   * - gates moved to their registers' centre, ICGx2 in SLVT
     - 273.8 to 419.5
     - 145.7
     - 1,109
   * - and clusters of 30 within 60 um, levels balanced
     - 267.7 to 388.8
     - 121.1
     - 812
   * - gates cloned to 32 registers each
     - 278.8 to 414.9
     - 136.1
     -
   * - cloned to 32 registers within 40 um
     - 276.6 to 367.8
     - 91.2
     -
   * - and BUFx24 root with BUFx16f and BUFx12
     - 330.9 to 408.2
     - 77.3
     - 1,288
   * - and repeaters every 50 um
     - 243.0 to 359.8
     - 116.8
     - 1,279
   * - and repeaters every 80 um (kept)
     - 265.9 to 341.0
     - 75.1
     - 1,268

The first three rows ran on placement 3, the rest on the stitched placement of run 6.
Cloning put the gates at the leaves: a gate's clock now arrives shortly before its registers', and no branch runs out to a distant gate.
With a count limit alone, the window rotator's gates still took registers 116 um apart, so a copy also takes registers within 40 um only.

The remaining tail was the free registers of the output queue at the south edge:

.. code-block:: text

   clkbuf_3_2_0_clk_regs     BUFx12_ASAP7_75t_SL   272.7  (80,114)
   clkbuf_leaf_67_clk_regs   BUFx12_ASAP7_75t_SL   366.1  (111,7)
   u_drain/pack_valid$_SDFF_PN0_                   373.1

One branch ran 107 um from the centre to the south edge without a repeater and took 93 ps.
Stronger buffers made every register later, and repeaters every 50 um made the gated registers early.
Repeaters every 80 um brought the output queue in line with the rest.

Scan order and hold
-------------------

With the chains stitched by location only, the first full pass (run 4) needed 8,113 hold buffers at the clock tree stage, on 4,850 endpoints.
Of the buffers named by the repair, 3,175 drove a scan input directly, so most of the hold work was in the shift paths between flops on different clock leaves.
Run 5 ordered each chain again by clock leaf after the tree was built, let hold repair use the HB delay cells that the platform bars with every ``xp`` cell, and kept 10 ps of hold margin instead of 15.
The endpoints with hold misses before repair fell to 1,639.

Run 5 also showed a clock gating check at -24.5 ps after global routing: the output queue's slot gates took their clock at 158.6 ps, 185 ps before the flop that drives their enable.
Cloning moved those gates to the leaves, and run 6 has no such path among its worst.

Result
------

Run 6 (commit df13421) with the kept settings, measured by ``scripts/check_clock_tree.tcl`` on ``cts.odb`` at placement parasitics:

.. code-block:: text

   clk: 8861 pins (8852 registers, 9 SRAMs), 253.2 to 324.8 ps, skew 71.6 ps
     entry    loads of the clk port, after its driver                         52.2 ps
   PASS clk_insertion (272.6 ps from the port's loads, at most 350)
   PASS clk_skew (71.6 ps, at most 80)
   PASS cfg_clk_insertion (56.8 ps from the port's loads, at most 350)
   PASS cfg_clk_skew (2.9 ps, at most 80)

The SRAM clock pins arrive 22 to 34 ps after the earliest register, not before it as ``cts.tcl`` aims: the branch buffer picks a tree buffer by its arrival, and the wire to the SRAM adds more than the 18 ps allowed for.
The routed figures are in the first full pass record.
