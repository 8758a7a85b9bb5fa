Run 9: make signoff from a clean checkout
=========================================

Run 9 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 7053112, with its own empty build folder.
It rebuilt synthesis, floorplan, placement with scan stitching, the clock tree, global and detailed routing, and the ECO stage, which stopped in detailed routing.
The final stage, the GDS, the sign-off run and the project's checks then ran on the routed database without the ECO, by ``make signoff ECO=0 NUM_CORES=6`` with commit 791284e added to the clone.
The placed and clock tree databases came out identical to run 8's, file for file, and the global route gave the same slack.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - setup -14.4 ps (TNS -14.5), hold +3.7 ps, no overflow
   * - detailed route
     - 0 violations after 7 passes (15,783, 1,957, 1,238, 46, 4, 4, 0), 80 minutes on 8 threads, 23.4 GB
   * - flow's extraction of the routed database
     - setup -22.8 ps (TNS -1,408.3 on 151 endpoints, 141 of them in the output queue), hold -12.2 ps, 13 slew misses
   * - ECO, functional session
     - 14 buffers on 10 nets for slew (13 misses to 5), hold from -12.2 to -7.0 ps (``RSZ-0064`` on the rest)
   * - ECO, shift session
     - one delay cell on ``rst_n`` (-3.3 to +3.3 ps); 44 new or resized cells, 84 nets to route again
   * - ECO routing
     - stopped after 45 minutes in its third pass
   * - sign-off on the routed database
     - 19 checks pass; hold, slew, clock slew, the RTL comparison and the record open

The ECO's routing stopped on a pin beside the new cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1833.
   [INFO DRT-0199]   Number of violations = 1606.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_drain/u_output_queue/slot2\[13\]$_DFF_P_/SE does not have access point

With the wires of the nets around still in place, the router found no access point for the scan enable pin of a flop next to a new buffer.
Commit 352e74f takes out the wires of every net on a cell within 2 um of a new or resized one before routing, and routes a net again if the router still stops on one of its pins.
The routing pass itself was slow: the full global route gives every net new guides, and the router went over the whole die with up to 1,833 violations between the kept wires and the new ones.

The flow's extraction read setup at -22.8 ps on the paths from ``fft_ready`` into the output queue's ``head`` register, while the sign-off run read +15.0 ps on the same database.
Both time the input from the clock arrival at a reference flop that the constraints choose near the mean when they are read.
The flow read its constraints before any parasitics, so its reference flop arrived at 312.7 ps at SS once the SPEF was in, against sign-off's 269.1 ps:

.. code-block:: text

   flow:      312.7  312.7   clock network delay (propagated)
              580.0  892.7 v input external delay
   sign-off:  0.2691 ^ u_symbol_writer/start_time[22]$_DFFE_PP_/CLK
              0.5800    0.8491 v input external delay

Commit 38bb736 reads the constraints after the stage's parasitics in the global route, ECO and final stages.
On run 9's final database the flow then reads setup +15.0 ps and hold -12.2 ps, as sign-off does.
The ECO of this run judged its hold repair against the earlier, wrong budgets.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL glasseye_chn (not signed off): 19 passed; failed: gatesim, equiv, power, ir; open: rtl, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The four failures are pending rows from run 4 under which nothing fails any more: the gate-level bench, equivalence, power and IR drop pass, and the rows are removed.
``lock`` found no lock folder beside the clone, which stands outside the project's folder.

.. list-table::
   :header-rows: 1

   * - check
     - run 4
     - run 9
   * - setup, worst
     - +16.8 ps
     - +15.0 ps
   * - hold, worst
     - -3.6 ps (shift, ``rst_n``)
     - -14.7 ps (shift, ``rst_n``); -12.2 ps in func on 28 mixer endpoints
   * - slew over 320 ps at SS
     - 13 pins, worst 349.2 ps
     - 13 pins, worst 390.3 ps (``u_drain/read_word[71]/SI``)
   * - clock slew at TT over 60 ps
     - 31 pins, worst 102.0 ps
     - 5 pins, worst 61.9 ps
   * - clk insertion and skew (``scripts/check_clock_tree.tcl``)
     - 276.3 ps, 85.0 ps
     - 265.2 ps, 65.2 ps
   * - gate-level bench, equivalence, power, IR drop
     - fail (context table clock)
     - pass; 59.4 mW at SS, IR drop 2.37%
   * - RTL comparison
     - 68 registers
     - 68 registers (cause found, RTL changed in 468f6da)
   * - routing, DRC, LVS
     - pass (run 4b)
     - pass

The hold misses are those that the ECO repairs, and the slew misses those that its slew repair took from 13 to 5.
The project's own checks passed, 13 of 13 (``checks: 13 passed, 0 failed``): the scan shift of all nine chains, the clock tree (265.2 ps of insertion, 65.2 ps of skew), the floorplan (53.8% utilization, SLVT 25.8% of 54,093 cells) and the flat timing of two abutted copies (hold +38.7 ps at FF with the east copy's clock 80 ps late), each with its rejected inputs.
The Liberty comparison came after commit 7053112 and was run by hand on this database, with ``flow/views.tcl`` in one session a corner as ``make views`` runs it, and ``scripts/compare_views.tcl`` at each corner (commit 378ab4d).
It failed at every corner, by up to 25.7 ps in setup, 23.3 ps in hold and 16.0 ps in clock-to-output at SS, because ``write_timing_model`` leaves out the derates and writes the latest clock-to-output for both bounds.
``flow/views.tcl`` now times every arc again on the flat database with the derates and writes a max and a min library for each corner.
On this database the comparison then passes at every corner (worst, model less flat):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - clock-to-output, latest
     - clock-to-output, earliest
   * - SS
     - -25.7 to -5.7 ps
     - -23.3 to -2.6 ps
     - -16.0 to -6.4 ps
     - +246.2 to -5.0 ps
   * - TT
     - -20.3 to -4.8 ps
     - -14.6 to +3.5 ps
     - -10.9 to -3.4 ps
     - +202.3 to -2.6 ps
   * - FF
     - -18.2 to -4.1 ps
     - -11.5 to +3.4 ps
     - -9.1 to -1.9 ps
     - +177.5 to -1.5 ps

The rest at SS comes from the clock port's driver, whose slew the models do not take, since they assume an ideal edge at the clock pin.
