Run 12: the chain register's own branch, the select registers beside the read mux, and the context table's grid
================================================================================================================

Run 12 is ``make signoff NUM_CORES=8`` in a fresh clone of commit f9e44e5, with ``build`` linked to an empty folder.
Two trials from the floorplan came before it, each in a build folder of its own with run 11b's synthesis and 4 threads.
They are listed here because they decided the commits 004767d and f9e44e5.

Chain register clock
--------------------

Run 11b missed hold at FF by 11.0 ps on 12 chain inputs.
The chain register is a fixed column at the die's centre, and the tree had hung it on leaves shared with the datapath, whose arrivals spread once routed.
``scripts/check_clock_tree.tcl`` now lists each port register group against the mean arrival at SS and FF; on run 11b's final database and SPEF it gives:

.. code-block:: text

   port registers of clk against the mean arrival (SS 245.0 ps, FF 157.0 ps)
     chain_in_q           16 registers, SS   -2.2 to  +15.1 ps, FF   +0.3 to  +19.2 ps
     chain_in_time        32 registers, SS  +15.1 to  +18.5 ps, FF  +19.2 to  +21.8 ps
     fft_data            128 registers, SS   +4.7 to  +13.9 ps, FF   +9.3 to  +17.3 ps
     fft_ready           150 registers, SS   +4.7 to  +19.8 ps, FF   +9.3 to  +21.5 ps

``flow/cts.tcl`` now takes the 65 chain registers off their leaves after the tree is built and gives them three leaf buffers of their own beside the column, 22 registers each.
The leaves are fed from the tree buffer that brings the group nearest the mean at both corners; six candidates, ranked by their arrival at SS and distance, are timed in turn with placement parasitics (``reports/cts_chain_branch.rpt``).
In trial t3:

.. code-block:: text

   chain: 65 registers, before: slow -4.4 ps, fast +1.0 ps
     from clkbuf_3_4_0_clk_regs                    slow +0.9 ps, fast +4.8 ps
     from clkbuf_3_3_0_clk_regs                    slow -8.6 ps, fast -3.1 ps
     from clkbuf_3_1_0_clk_regs                    slow -1.0 ps, fast +4.8 ps
   chain: fed from clkbuf_3_4_0_clk_regs, after: slow +0.9 ps, fast +4.8 ps

The FFT output register over the south pins was checked the same way and left on the tree's own leaves: its registers lie within 12.6 ps of the mean at SS and 16.8 ps at FF at the tree, and within 9.8 ps and 10.7 ps at global routing.

SRAM select registers
---------------------

Run 11's worst setup path before the ECO was ``u_drain/sram_macro[2]`` into ``read_word`` (-26.5 ps at SS).
In trial t1 the three select registers stood north of the SRAM row (y 117.7 to 131.8 um) among their drivers, while the centroid of their 330 to 450 loads, the read mux beside ``read_word``, lay at y 27 to 36 um, south of the row's pins.
The select net thus crossed the 84 um row before fanning out.
``flow/place.tcl`` now moves each select register after global placement to its loads' centroid, or just south of the row where that falls on a macro.
In trial t3 they went to y 25.8 um, and the path read -9.6 ps at global routing (it was -31.5 in run 11's trial), with five buffer levels left in the select tree.
A second pass of ``repair_timing`` on that database took it to +0.3 ps in 12 s by one resize and one pin swap, so the global routing stage now keeps the repair's last pass.

Context table supply
--------------------

Run 11b's worst static drop, 14.9 mV (2.37%) on VDD and 14.7 mV on VSS, was at the context table SRAM (``u_ranging/u_context_table/u_macro``), the smallest load point of the nine macros but one that draws 3.4 mW at SS.
The sign-off's current file shows how the solver feeds a macro: each M4 pin strip is fed at its middle, and the current runs along the 0.096 um strip to the nearest vias.
The 14.6 um wide macro has eight pin strips a net, and only the core's three M5 straps crossed them, 0.5, 4.9 and 5.9 um from the feed point.
The rest of the block drops at most 3.7 mV.

We measured the macro's own drop on the floorplan with ``analyze_power_grid``, the nine SRAMs at their sign-off power, every other cell at none, the kit's layer resistances, and the M7 pins as sources.
That setup gives run 11b's figures on its floorplan (14.9 and 14.7 mV), so it ranks grids for this macro; it is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - context table grid
     - VDD (mV)
     - VSS (mV)
   * - core straps only (run 11b)
     - 14.9
     - 14.7
   * - M5 every 1.08 um, M6 every 2.16 um
     - 6.2
     - 8.0
   * - M5 every 0.54 um, M6 every 2.16 um
     - 5.5
     - 7.3
   * - M5 and M6 every 1.08 um (committed)
     - 4.8
     - 5.4
   * - M5 every 0.54 um, M6 every 1.08 um
     - 4.0
     - 4.6

The committed grid leaves two thirds of the M5 and M6 tracks over the macro free for routing.
The last row would take M5 to 58% over it for 0.8 mV more.

Trials at global routing
------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change from run 11b's flow
     - clock tree (placement parasitics)
     - global route, after repair
   * - t1
     - chain branch, context grid with M6 every 2.16 um
     - chain register -1.5 to -0.4 ps (SS) and +0.3 to +1.4 ps (FF) from the mean; setup +0.4, hold +1.0 ps
     - setup -16.7 ps (TNS -465.3), 48 endpoints from ``fft_ready`` into the output queue; hold +9.2 ps
   * - t3
     - t1 with the select registers moved and the committed context grid
     - chain register +0.0 to +1.1 ps (SS) and +4.0 to +5.1 ps (FF); skew 70.5 ps; setup +0.3, hold -2.3 ps before global routing's repair
     - setup -9.6 ps (TNS -21.8), one select path and one ``fft_ready`` path; hold +9.2 ps; no overflow

In both trials the port hold repair at global routing judged its cells on placement parasitics (commit a717f90).
It took out the cells of pins whose setup would have fallen below its 5 ps reserve, and the chain inputs then held by +8.0 ps and kept 3.4 ps of setup in t3.
The ``fft_ready`` misses of t1 come from the global route's clock estimate, which puts the output queue's registers 10 to 18 ps before the mean at SS, where placement parasitics put them after it and run 11b's extraction 5 to 20 ps after it.

Run 12
------

``make signoff`` took 158 min at 8 threads from the empty build to the end of the project's checks, of which detailed routing took 77 min (23.0 GB) and ended with no violation.
Global routing ended at setup -15.3 ps (TNS -51.8) and hold +9.2 ps with no overflow.
The repair's last pass had closed t3's database in a probe, but the stage routes again after its repairs, and this time the select path and ``fft_ready`` missed again by 13.0 and 0.3 ps; the two other misses were ``scan_en`` into clock gates' ``SE`` pins, which only the flow's constraints time, since both modes of sign-off hold ``scan_en`` constant.
We went on to detailed routing with those four misses, which the extraction and the ECO were expected to cover.
Extracted, the routed database read setup +5.9 ps and hold -2.5 ps in the ECO's session; 10 hold swaps took hold to +1.7 ps, and no setup or slew swap was needed.

Sign-off gives SIGNOFF PASS with 28 checks passed and six not applicable (lock, frozen, antenna, rebuilt, levels, faults):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 372 s
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS glasseye_chn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had no lock folder to compare in the clone, which lies outside the project's workspace, and CI runs it on every landing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11b
     - run 12
   * - setup, worst of both modes and every corner
     - +7.5 ps (``chain_out_i[8]``)
     - +5.9 ps (``sram_macro[1]`` into ``read_word[86]``)
   * - hold in ``func`` at FF
     - -11.0 ps on 12 chain inputs
     - +1.6 ps (``chain_in_q[3]``)
   * - hold in ``shift`` at FF
     - +4.8 ps
     - +8.4 ps
   * - chain register against the mean, SS and FF (``scripts/check_clock_tree.tcl``)
     - -7.6 to +18.5 ps, -3.7 to +21.8 ps
     - -4.7 to -3.4 ps, +0.2 to +1.7 ps
   * - every port register group against the mean
     - within 21.8 ps
     - within 13.4 ps
   * - port skew at FF (sign-off)
     - 22.1 ps
     - 13.4 ps
   * - static drop, VDD and VSS, at the context table
     - 14.9 mV (2.37%), 14.7 mV
     - 4.8 mV (0.76%), 5.4 mV (0.85%)
   * - clock insertion and skew at SS
     - 246.6 ps, 63.3 ps
     - 255.2 ps, 67.3 ps
   * - clock slew at TT
     - 48.4 ps
     - 43.5 ps
   * - power in the workload at SS
     - 59.4 mW
     - 59.4 mW
   * - SLVT share, utilization
     - 23.0% of 54,819 cells, 54.0%
     - 23.0% of 54,821 cells, 54.0%

``run12-final.png`` is the flow's ``final.png`` of run 12, scaled to 802 x 1000 pixels with ImageMagick's ``convert``.
``ir-drop-run11b-run12.png`` shows the drop maps from the sign-off's voltage files (``scripts/ir_map.py``, 0.5 um pixels, black at no drop to white at 6 mV or more): run 11b above and run 12 below, VDD on the left and VSS on the right.
The project's checks passed 17 of 17: the scan shift of all nine chains, the reset states, the clock tree, the floorplan, two abutted copies (hold +50.0 ps at FF, setup +310.8 ps at SS) and the Liberty models against the routed macro (within 8.3, 4.4 and 3.4 ps at SS, TT and FF), each with its rejected inputs.
The sign-off was then run again in the same clone with ``--record``, which gave SIGNOFF PASS with 27 checks and wrote ``runs/signoff.csv``.

In run 11b the context table is a white point at the north-east corner; in run 12 it is no longer the peak of the map's colour range, and the datapath band's 3 to 4 mV under the densest logic is what remains.

The chain inputs hold by 1.6 ps at FF, so the port hold repair's 15 ps margin at global routing left little after extraction.
Their setup at SS is the other side of that window: t3 read 3.4 ps at global routing.

Hand-off views of run 12
------------------------

After the sign-off, ``make views`` of commit 4eb133b's view scripts, with the generator lines added, was run again in the same clone on run 12's final database (``make -o build/glasseye_chn/final.odb views NUM_CORES=6``, 22 min).
Its LEF, Liberty models, the two hand-off SDC files, the pin map and the read-back are committed under ``views/``, and ``signoff run --only rebuilt`` on that build passed 11 of 11 items.
The hand-off SDC files read back in OpenSTA with ``final.v`` and ``final.spef`` give the sign-off's worst slacks within 0.3 ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, read back (ps)
     - setup, sign-off (ps)
     - hold, read back (ps)
     - hold, sign-off (ps)
   * - func SS
     - 5.95
     - 5.9
     - 28.53
     - 28.5
   * - func TT
     - 76.79
     - 76.9
     - 20.15
     - 20.2
   * - func FF
     - 102.79
     - 103.1
     - 1.71
     - 1.6
   * - shift SS
     - 658.32
     - 658.3
     - 28.53
     - 28.5
   * - shift TT
     - 724.03
     - 724.0
     - 20.15
     - 20.2
   * - shift FF
     - 762.11
     - 762.1
     - 8.43
     - 8.4

A sign-off with ``--release`` on run 12's build, with the configuration and committed views of commit 68d443a, passed every release bar (SIGNOFF PASS, 29 checks, with ``rebuilt`` and ``record`` among them).
That run is not the release: release 1.0 needs ``make signoff`` from a clean checkout of its own commit.
