glasseye-CHN integration notes
==============================

``glasseye_chn`` is hardened as one flat macro, and the chip abuts six copies west to east on each upstream port's wideband bus.
The chain bus passes from each copy's east edge straight into the next copy's west edge, so the pin map and the chain budgets below are shared by every copy in the row.

Pin map
-------

``make handoff`` writes the pin map of the final layout to ``glasseye_chn_pins.csv`` among the views.
Each row is one pin shape with its direction, edge, layer, centre from the die's lower-left corner, width along the edge and length into the die, and each chain pin names its partner on the opposite edge.
The die is 171.504 um wide and 218.160 um tall, and every signal pin is 0.024 um wide and 0.300 um long.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - placement
   * - ``chain_in_*``
     - 65 inputs
     - west
     - M4
     - at mid-height of the datapath band
   * - ``chain_out_*``
     - 65 outputs
     - east
     - M4
     - each at the height of its ``chain_in_*`` partner, so that abutted copies meet pin on pin
   * - ``fft_*``
     - 142 outputs and ``fft_ready``
     - south
     - M5
     - centre of the edge, with ``fft_ready`` in the middle of the group
   * - ``desc_*``
     - 65 inputs and ``desc_ready``
     - north
     - M5
     - east quarter
   * - ``cfg_*``, with ``cfg_clk`` and ``cfg_rst_n``
     - 48 inputs and 33 outputs
     - north
     - M5
     - west quarter, after the test pins
   * - ``clk``, ``rst_n``
     - 2 inputs
     - north
     - M5
     - centre of the edge
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 11 inputs and 9 outputs
     - north
     - M5
     - west quarter
   * - ``VDD``, ``VSS``
     - 16 straps each, 0.544 um wide over the core height
     - none
     - M7
     - every 10.8 um

Signals use M1 to M7.
The supply straps on M7 are the macro's supply pins, and the chip joins them on M8.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``clk``
     - 889 ps
     - 10 ns
     - everything but the ``cfg_clk`` side of the register port
   * - ``cfg_clk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns
     - register port request capture and acknowledge, scan chain 8

Each clock carries 25 ps of setup and 8 ps of hold uncertainty.
The tree is built for at most 350 ps of insertion delay and 80 ps of skew, which leaves the chip room to balance twelve copies.

.. list-table::
   :header-rows: 1

   * - run 24 (release 2.0), extracted
     - SS
     - FF
   * - ``clk`` mean register arrival from the clock pin
     - 251.5 ps
     - 162.3 ps
   * - ``clk`` insertion from the port's loads, and skew
     - 259.8 ps, 78.0 ps
     -
   * - ``cfg_clk`` mean register arrival
     - 62.2 ps
     - 38.7 ps
   * - chain register against the ``clk`` mean
     - -8.6 to -8.0 ps
     - -3.8 to -3.2 ps
   * - FFT port registers against the ``clk`` mean
     - +13.7 to +19.4 ps
     - +11.6 to +17.1 ps
   * - descriptor port registers against the ``clk`` mean
     - +4.0 to +22.1 ps
     - +7.6 to +27.0 ps

The insertion, skew and port register figures come from ``scripts/check_clock_tree.tcl``, without derates, and the mean arrivals from the sign-off, which takes them midway between early and late.
The chain register and the FFT port's registers have leaf buffers of their own, so that their clocks keep a set offset from the mean, from which both halves of a chain crossing and the FFT port's budgets count: the chain register a few ps before it, and the FFT port's registers about 16 ps after it, which gives ``fft_ready``'s paths into the output queue's head that much more of the cycle and takes it from the port's output setup (+46.0 ps at SS in run 24's sign-off) and from ``fft_ready``'s hold.

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous.
Each is sampled by two flops in its own domain for assertion and release, and a pulse must cover at least three edges of its clock.
In test mode the synchronisers are bypassed and the pins act directly.
The chain register has no reset, so a copy in reset still repeats the chain bus.

Constraints by mode
-------------------

The constraints sit in ``flow/constraints``.

.. list-table::
   :header-rows: 1

   * - file
     - read by
     - case analysis
   * - ``func.sdc``
     - sign-off, mode ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift.sdc``
     - sign-off, mode ``shift``
     - ``test_mode`` = 1
   * - ``flow.sdc``
     - the place-and-route flow
     - none

The hand-off constraints are ``views/glasseye_chn_func.sdc`` and ``views/glasseye_chn_shift.sdc``, one plain SDC file a mode, written by ``make handoff`` from the final database with the reason of each exception kept as a comment.
They source nothing and name no file.
Port delays count from a ``-reference_pin``, the register clock pin of ``final.v`` nearest the mean arrival at SS, TT and FF together, so the files apply with the final netlist and SPEF, and the Liberty models carry the same budgets for a chip-level run.
``views/readback.txt`` gives the worst setup and hold of each file read back in OpenSTA at every corner.
Each revision's views name their own reference register (``views_eco2/`` names ``u_hb3/accumulate[0].accumulator[26]``, where ``views_eco1/`` names ``accumulator[59]``), so the constraints, netlist and SPEF of one views folder must be used together.
ECO 2 changes only threshold-voltage flavours and keeps the cells between the ports and the first or last flops as they were, so its models differ from release 1.1's by at most 3.2 ps and its LEF, pin map and pin capacitances are the same.

``flow.sdc`` has the functional clocks and budgets with both test pins free.
The flow then times the scan enable tree, the clock gates' test enables and the reset bypass, and repairs their hold.
All three share ``environment.tcl`` (uncertainty, derates, drivers, loads) and ``crossings.tcl``, and ``func.sdc`` and ``flow.sdc`` also share ``functional.tcl``.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.
Cells and nets are derated by 5% early and late, and the SRAM macros by 10%, because their views are typical only.

Port budgets count from the mean clock arrival at the registers.
The table gives the outside delay of each group in ``func``, with a minimum of 0 everywhere.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - left inside
   * - ``chain_in_*``, ``chain_out_*``
     - ``clk``
     - 544 ps
     - 320 ps
   * - ``fft_ready``, ``fft_*`` outputs
     - ``clk``
     - 580 ps
     - 284 ps
   * - ``desc_*``
     - ``clk``
     - 400 ps
     - 464 ps
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 1800 ps
     - 2175 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``
     - ``clk``
     - 178 ps
     - 686 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 800 ps
     - 3175 ps

The chain ports are held to 544 ps rather than the 320 ps of the plan's crossing budget.
The neighbour's half of an abutted crossing takes 320 ps, so each of our halves must also fit in 320 ps, or two copies together miss the cycle.
For hold, the chain inputs may change 45 ps before the mean clock arrival and the chain outputs hold 45 ps after it, so that the two halves of a crossing together carry the 80 ps of skew that the chip may leave between copies, with its OCV and uncertainty.
In ``shift`` every port has 2 ns outside, which is 20% of the period, and the reset pins are timed as inputs of their own clocks.

Asynchronous paths are bounded with ``set_max_delay -ignore_clock_latency`` and have their hold check dropped.
No path is cut outright.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - modes
   * - ``rst_n`` to its first synchroniser stage
     - 889 ps
     - ``func``
   * - ``cfg_rst_n`` to its first synchroniser stage
     - 4000 ps
     - ``func``
   * - request level and held write words, ``cfg_clk`` to ``clk``
     - 889 ps
     - both
   * - served level and held read data, ``clk`` to ``cfg_clk``
     - 4000 ps
     - both

The same ``clk`` to ``cfg_clk`` bound covers ``scan_en`` into chain 8, since ``scan_en`` is timed against ``clk`` alone.

What the chip must do
---------------------

- Abut the copies with no gap, so that each ``chain_out_*`` pin lands on the next copy's ``chain_in_*`` pin.
- Time two abutted copies flat at SS and FF with 80 ps of skew between them (``scripts/flat_pair.tcl``). Run 4, before the chain ports carried their hold budget, missed hold at FF by 4.1 ps with the east copy's clock late, run 13, release 1.0, holds by 50.0 ps at FF with 310.8 ps of setup at SS, run 22, release 2.0, by 46.7 ps at FF with 304.1 ps of setup at SS, and run 24, whose build is release 2.0's hand-off, by 48.8 ps at FF with 306.6 ps of setup at SS.
- Assert and release the resets at power-up in the order given under Resets in :doc:`interface`.
- Hold ``test_mode`` and ``scan_en`` low in functional operation, and set ``test_mode`` before the clocks start.
- Give ``fft_ready`` to each copy with at least a third of the cycle left, as the 580 ps budget assumes.
- Join the M7 supply pins on M8. We design the block to 1.5% of static drop, against the 3% limit, because the chip's own grid adds to it. Run 13, release 1.0, measured 0.85% (5.4 mV) on VSS and 0.76% (4.8 mV) on VDD in the workload at SS with the supplies fed at the M7 pins, worst at the context table SRAM, and runs 22 and 24, release 2.0, the same (0.85% and 0.76%), so the chip's grid has 2.15% left under this block.
- Balance the copies' clock insertion delays, which are at most 350 ps each.
- Treat every figure that passes through an SRAM as an estimate: the kit has typical timing only for the macros, which the constraints derate by 10% at every corner.
- Read each corner's timing model as a pair, ``glasseye_chn_<corner>_max.lib`` with ``read_liberty -max`` and ``glasseye_chn_<corner>_min.lib`` with ``read_liberty -min``, and set the cell derate on ``glasseye_chn`` to 1.0. The models already carry the block's 5% derates, its clock latency and both bounds of every clock-to-output delay, and they assume an ideal edge at the clock pin.

Metal-only changes
------------------

From release 1.3 a late logic fix can be made without new base layers, using the spare cells described in :doc:`specification`.
The base layers are the wells, implants, diffusion, poly, the contacts and M1 with V0, since M1 carries the cells' own pins and internal wiring.
Every layer from V1 up is metal for such a change: V1 and M2 to M7 with their vias.
The flavour of a cell is an implant, so a fix cannot swap an SLVT spare for an RVT one or size a release cell.

A fix takes its spares from ``glasseye_chn_spares.csv`` in the hand-off, which gives for each spare its instance, master, function, flavour, place and orientation, and the tie net on each input (``pin=net``).
The nearest cluster with the kind needed is found by place, or in the database by the name ``spare_c<cluster>_<kind>_<index>``.
To free an input, the fix cuts that pin's branch of its tie net and connects the pin to the new driver; the output is then connected to its loads.
Inputs that the fix does not use stay on the tie net.
Every tie net runs on M2 and M3, so a fix that keeps to those layers around a cluster changes nothing from V3 up, and the frozen check of such a fix keeps ``base_layers``.

A spare flop that a fix brings into use becomes a clock sink.
Its clock pin is freed from the tie net and joined to a leaf net of ``clk``, which adds load to that leaf and moves the arrival at every flop on it, the port registers' among them.
Clock insertion delay and skew must then be measured again (``scripts/check_clock_tree.tcl``), and the Liberty models written again and compared with the routed macro, before the fix is handed off.
The scan flop ``SDFHx2`` can also be stitched into a chain by metal; a plain ``DFFHQNx1`` stays off the chains, and the faults behind it are then not covered by scan.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a database and the flow's settings to the floorplan and scan targets.
It runs in ``openroad`` with the database and settings file named by ``DATABASE`` and ``SETTINGS``, prints one line per rule, and exits 1 when any rule fails or 2 when it cannot run.

.. list-table::
   :header-rows: 1

   * - rule
     - target
   * - ``utilization``
     - cells and macros over the core at 53%, within 3 points, with taps, fill and end caps left out
   * - ``outline``
     - die height 1.0 to 1.3 times its width
   * - ``pin_edges``
     - every pin on the edge of its group
   * - ``chain_partners``
     - 65 pairs, each ``chain_out_*`` pin on its partner's layer and height
   * - ``fft_ready``
     - within the middle fifth of the ``fft_*`` group
   * - ``macro_count``
     - eight ``fakeram_256x128`` and one ``fakeram7_64x28``, all placed
   * - ``macro_pairs``
     - partners in each row with the west one ``MY`` and the east one ``R0``, 7 um apart within 0.5 um
   * - ``channel_blockages``
     - at least 95% of each channel between partners under a placement blockage
   * - ``routing_layers``
     - ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` within M1 to M7, the platform's defaults counting where the settings are silent
   * - ``scan_flops``
     - no plain ``DFF*`` flop left
   * - ``slvt_share``
     - at most 35% of the standard cells in SLVT (``*_SL``), with taps, fill, decaps and end caps left out
   * - ``scan_chains``
     - each ``scan_in[k]`` reaches a flop's ``SI``, each chain ends on ``scan_out[k]`` through buffers only, and every scan flop is on a chain
   * - ``scan_chain_clocks``
     - chains 0 to 7 clocked from ``clk`` and chain 8 from ``cfg_clk``
   * - ``scan_chain_lengths``
     - chains 0 to 7 within 3 flops of each other
   * - ``scan_chain_ends``
     - no chain ending on a synchroniser's first stage (``*/first_stage*``)

``tests/cases`` holds inputs that the check must reject.
Each case has a DEF, a settings file and an ``.expect`` file that names the rules which must fail on it, and CI passes the case only if the check exits 1 with each of those rules failed.
``swapped_pair`` has its third SRAM pair turned the wrong way, no blockage over the fourth channel, a ``chain_out_i[0]`` pin 1 um above its partner, a plain flop and ``MAX_ROUTING_LAYER`` at M9.
``slvt_wide`` is wider than it is tall and has 4 of its 10 logic cells in SLVT, with decaps, fill and taps that would hide the excess if they were counted.
``broken_chains`` has an open ``scan_out[5]``, a stray flop, a ``clk`` flop on chain 8, a chain 7 four flops longer than the rest, and chain 4 ending on a first stage.
Until the chains are stitched during placement, one ``SKIP scan_chains`` line stands in for the four scan chain rules, and the summary counts it as skipped.
