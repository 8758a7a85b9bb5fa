Run 16: ECO 2, leakage recovery on release 1.1's routed database
==================================================================

ECO 2 takes release 1.1 (ECO 1, run 15) and makes cells with setup slack to spare one or two flavours slower: SLVT to LVT and LVT to RVT.
SLVT, LVT and RVT cells share one layout, so only masters change; every cell stays where it is and every wire, via and power grid shape stays as it was.
The stage is ``flow/vt_recover.tcl``, run by ``make eco2-recover`` on ECO 1's ``final.odb`` and its extracted SPEF; the release's own extraction, threshold-voltage ECO, final, GDS and view stages then take the result on (``make eco2-views``).
``signoff/glasseye_chn_eco2.toml`` signs it off against revision 2 with ``[frozen]`` started from release 1.1's ``final.odb``.
The workspace build of commit c4bbce1 (attempt 3) is run 16; the figures below come from its sign-off unless a script is named.
The tables are written by ``scripts/power_tables.py`` from the sign-off reports (``report.json``, ``power/instances.tsv``, ``timing/func/*/sta.tsv``) and from ``eco_flow/measure.tcl``, which lists every cell's class, flavour and worst slacks on a final database (``make eco2-measure``).

Before the change
-----------------

Release 1.1 leaks 2.708 mW of its 59.4 mW at SS and 100 C.
Of that, the nine SRAM macros take 1.160 mW, and the clock tree's 1,308 SLVT buffers and 334 SLVT clock gates take 0.531 mW; the ECO keeps both, so 1.691 mW is out of its reach.
The data cells leak 0.790 mW, nine tenths of it in 10,955 SLVT cells, and the 8,935 flops 0.227 mW, nearly all LVT.

Power by component at SS, mW (sign-off ``power``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 15)
     - ECO 2 (run 16)
   * - power_mw
     - 59.399
     - 57.277
   * - internal_power_mw
     - 42.172
     - 40.927
   * - switching_power_mw
     - 6.319
     - 6.231
   * - leakage_power_mw
     - 2.708
     - 1.919
   * - clock_power_mw
     - 7.967
     - 7.955
   * - sequential_power_mw
     - 7.049
     - 6.613
   * - combinational_power_mw
     - 7.723
     - 6.050
   * - macro_power_mw
     - 36.660
     - 36.660

Leakage by class and flavour, mW:

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.1 (run 15)
     - ECO 2 (run 16)
   * - data SLVT
     - 0.7079
     - 0.0760
   * - data LVT
     - 0.0459
     - 0.0226
   * - data RVT
     - 0.0361
     - 0.0541
   * - flop SLVT
     - 0.0007
     - 0.0007
   * - flop LVT
     - 0.2257
     - 0.0486
   * - flop RVT
     - 0.0003
     - 0.0259
   * - clock_buffer SLVT
     - 0.4630
     - 0.4630
   * - clock_gate SLVT
     - 0.0679
     - 0.0679
   * - macro
     - 1.1601
     - 1.1601
   * - total
     - 2.7077
     - 1.9189

Leakage by unit, mW:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 (run 15)
     - ECO 2 (run 16)
   * - SRAM macros
     - 1.1601
     - 1.1601
   * - clock tree buffers
     - 0.4630
     - 0.4630
   * - u_drain
     - 0.3306
     - 0.1083
   * - u_hb3
     - 0.1950
     - 0.0390
   * - u_mixer
     - 0.1516
     - 0.0182
   * - u_hb2
     - 0.1024
     - 0.0235
   * - u_nco
     - 0.0983
     - 0.0199
   * - u_hb1
     - 0.0671
     - 0.0141
   * - u_ranging
     - 0.0388
     - 0.0160
   * - u_reg_file
     - 0.0333
     - 0.0240
   * - u_symbol_writer
     - 0.0238
     - 0.0102
   * - u_reg_port
     - 0.0193
     - 0.0092
   * - top level
     - 0.0191
     - 0.0085
   * - u_chain_reg
     - 0.0041
     - 0.0035
   * - u_reset_sync
     - 0.0011
     - 0.0011
   * - u_cfg_reset_sync
     - 0.0002
     - 0.0002

Standard cells by flavour (fill, tap and tie cells aside):

.. list-table::
   :header-rows: 1

   * - flavour
     - release 1.1 (run 15)
     - ECO 2 (run 16)
   * - SLVT
     - 12600 (23.0%)
     - 2714 (4.9%)
   * - LVT
     - 12632 (23.0%)
     - 4317 (7.9%)
   * - RVT
     - 29647 (54.0%)
     - 47848 (87.2%)

The swappable cells below are those with no pin on a clock net that are no clock gate, macro or dont-touch cell (``vt_swappable`` of ``flow/vt_swap.tcl``), counted by their worst setup slack at SS in this flow's session on the routed database with its own extraction.

Swappable cells of release 1.1 (run 15) by flavour and worst setup slack at SS, ps:

.. list-table::
   :header-rows: 1

   * - slack
     - SLVT
     - LVT
     - RVT
   * - below 0
     - 0
     - 0
     - 0
   * - 0 to 10
     - 9
     - 3
     - 6
   * - 10 to 20
     - 98
     - 3
     - 7
   * - 20 to 50
     - 233
     - 40
     - 97
   * - 50 to 100
     - 441
     - 121
     - 344
   * - 100 to 150
     - 629
     - 429
     - 931
   * - 150 to 200
     - 1050
     - 376
     - 1650
   * - 200 to 300
     - 5599
     - 1483
     - 8467
   * - 300 to 500
     - 2619
     - 990
     - 11218
   * - 500 and more
     - 277
     - 321
     - 6861

Estimate and goals
------------------

A swap slows a cell by about 21% (SLVT to LVT) or 29% (LVT to RVT) at SS, read from the platform's Liberty at a mid-table load and slew.
If every cell on a cell's worst path moves too, the path gains that share of its data delay, which is about the period less the slack.
A cell then moves one flavour when its slack, less the 6 ps reserve, covers 21% of that delay, and two flavours when it covers 56%.
On release 1.1 that gives 7,390 SLVT cells one flavour, 2,041 two flavours and 2,756 LVT cells one flavour: 12,187 cells, saving 0.552 mW (2.16 mW left).
The ``cells_resized`` goal is twice that, 24,374.
The goals asked of the ECO are written as numbers from run 15: ``leakage_power_mw`` at most 1.35385 (half of 2.70771), ``power_mw`` at most 59.398, setup at least 5 ps and hold at least 1.6 ps, and no cell added, removed or moved and no net rerouted.
The leakage goal lies below the 1.691 mW that the ECO leaves untouched by its own rules, so it was known to be out of reach before any run.

The reserve
-----------

``eco_flow/measure.tcl`` also writes every endpoint's slack below 300 ps in the session that the ECO stage opens, which is compared here with sign-off's slack of the same endpoint.

This session's slack minus sign-off's, on the endpoints below 300 ps in the session, ps:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - endpoints
     - least
     - median
     - 99.9%
     - most
   * - release 1.1 (run 15)
     - setup at SS
     - 3225
     - -0.03
     - -0.00
     - 0.01
     - 0.01
   * - release 1.1 (run 15)
     - hold at FF
     - 19585
     - -11.54
     - 0.00
     - 4.29
     - 5.81
   * - ECO 2 (run 16)
     - setup at SS
     - 4731
     - -0.06
     - -0.00
     - 0.06
     - 0.06
   * - ECO 2 (run 16)
     - hold at FF
     - 19585
     - -11.54
     - 0.00
     - 5.60
     - 9.51

Setup at SS agrees within 0.03 ps on release 1.1, so the setup reserve is the 5 ps goal rounded up to 6 ps.
Hold at FF reads up to 5.8 ps higher in the session than at sign-off, so a flop that changes keeps 8 ps of hold at its data input in the session, and no endpoint may fall below that unless it started there.
An endpoint that started below a reserve may lose 0.1 ps to the slews that side inputs merge into its path.
On ECO 2's database the hold spread reaches 9.5 ps on one endpoint, more than the 8 ps allowed for; sign-off's hold on ECO 2 is still 1.9 ps at its worst, against the 1.6 ps goal.

The stage
---------

Each of 13 rounds takes every cell whose worst setup slack is at least the round's threshold (250 ps down to 6 ps), most slack first, swaps them all one flavour slower and updates timing in full.
A round that leaves an endpoint below the setup or hold reserve, or a pin over its slew or capacitance limit at either corner, gives back the round's swaps on that endpoint's worst path, on the loads of the path's nets, and on the drivers of its cells' other inputs, for up to five passes.
Where the paths hold none of the round's swaps, earlier rounds' swaps on them are given back one flavour, and the sixth pass gives back the whole round.
The stage ends with nothing late, nothing early and nothing over a limit, or fails, and a second session checks the result in shift mode.
Two runs of the stage at 6 and 8 threads swapped the same cells.

Attempt 1 (commit 0130920): data cells only
-------------------------------------------

Every swappable data cell could move.
The stage swapped 14,198 cells (9,430 SLVT to RVT, 1,077 SLVT to LVT, 3,691 LVT to RVT) in 4 min at 8 threads, and the session held 5.76 ps of setup and 1.81 ps of hold.
Sign-off (``--only power,ir,frozen,slack,electrical,clocks``) passed them all, with 2.020 mW of leakage and 57.62 mW in all.
The output arcs of the Liberty models moved by up to 144 ps at SS (``scan_out``, ``chain_out_*``, ``fft_*``, ``cfg_rdata``) and the ``chain_in_*`` setup arcs by 23 ps, because the cells between the ports and the flops had slack to spare.
The chip team would have had to time the block's interface again for 0.04 mW.

Attempt 2: the interface kept
-----------------------------

The cells in the fan-out of the inputs up to the first flops and in the fan-in of the outputs back to the last flops, those flops included, keep their flavour (``scan_en`` and ``test_mode``, held at 0, reach every flop and are left out).
The stage swapped 12,992 cells, for an estimated 2.061 mW (the same Liberty-ratio estimate gave attempt 1's sign-off figure to 0.1 uW).

Attempt 3 (commit c4bbce1): flops too
-------------------------------------

The flops leak 0.227 mW, nearly all LVT.
Their clock pin loads the tree but is no part of it, and a trial database with 50 flops swapped kept sign-off's frozen ``clock_tree`` unchanged.
A flop's slack is the worse of its outputs' and its data input's, and it keeps 8 ps of hold at the data input.
A first try lost whole rounds: the ports are timed from the clock pin of the register nearest the mean arrival (``at_mean_arrival``), and a flavour changes a flop's clock pin capacitance (0.462 fF LVT, 0.448 fF RVT), which moved that register's arrival and 34 chain input hold paths with it.
Every flop on the clock leaf of the reference register or of an interface flop now keeps its flavour, 4,016 cells in all with the interface.
The stage swapped 19,866 cells: 8,221 SLVT to RVT, 1,665 SLVT to LVT and 3,183 LVT to RVT among the data cells, and 6,797 flops LVT to RVT.

Sign-off
--------

``signoff run signoff/glasseye_chn_eco2.toml -j 6 --record`` on attempt 3's build gave SIGNOFF FAIL with 29 checks passed and the leakage goal alone failed:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 161 s
   PASS  slack        36 of 36 items passed, 239 s
   PASS  power        4 of 4 items passed, 663 s
   PASS  ir           2 of 2 items passed, 769 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail leakage_power_mw: 1.9189 (at most 1.3538)
   figures: ... power_mw=57.277 period_ns=0.889 setup_slack_ns=0.005915 hold_slack_ns=0.001902 ...
   SIGNOFF FAIL glasseye_chn_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

The goal is listed in ``signoff/pending`` with the best figure and the floor that bounds it.
``frozen`` passed ports, pins, pin order, outline, clock tree, placement and logic, and each of M1, V1 to V6 and M7 unchanged; its figures are 0 cells added, removed and moved, 19,866 resized (goal at most 24,374) and 0 nets rerouted.
``equiv`` and ``rtl`` compare with revision 2, ``bench`` ran 16 of 16, and ``gatesim``, ``routing``, ``drc``, ``lvs``, ``electrical`` (worst slew 301.7 ps at FF against 320), ``clocks`` and ``rebuilt`` against ``views_eco2/`` passed.
The static drop is unchanged: 0.85% (5.36 mV) on VSS and 0.76% (4.77 mV) on VDD at the context table SRAM.
The project's checks on ECO 2's build (``scripts/checks.sh`` with ``RELEASE`` at ECO 1's build and ``GATE_PATCH=0``) passed 21 of 21; the gate patch's rejected cases do not apply to an ECO without a gate patch and were not run.

Setup and hold slack by mode and corner, ps (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - release 1.1 (run 15)
     - ECO 2 (run 16)
   * - func SS setup
     - 5.7
     - 5.9
   * - func SS hold
     - 28.2
     - 33.1
   * - func TT setup
     - 77.0
     - 77.1
   * - func TT hold
     - 19.8
     - 22.0
   * - func FF setup
     - 102.9
     - 102.9
   * - func FF hold
     - 2.0
     - 1.9
   * - shift SS setup
     - 658.3
     - 600.1
   * - shift SS hold
     - 28.2
     - 33.1
   * - shift TT setup
     - 724.0
     - 692.9
   * - shift TT hold
     - 19.8
     - 22.0
   * - shift FF setup
     - 762.1
     - 741.5
   * - shift FF hold
     - 8.4
     - 12.9

Worst setup endpoints of release 1.1 (run 15) in func mode at SS:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - 5.68
     - u_drain/sram_macro[1]$_SDFF_PN1_/QN
     - u_drain/read_word[86]$_DFF_P_/D
   * - 9.75
     - fft_ready
     - u_drain/u_output_queue/head[88]$_DFFE_PP_/D
   * - 9.92
     - fft_ready
     - u_drain/u_output_queue/head[92]$_DFFE_PP_/D
   * - 10.32
     - fft_ready
     - u_drain/u_output_queue/head[82]$_DFFE_PP_/D
   * - 10.88
     - fft_ready
     - u_drain/u_output_queue/head[75]$_DFFE_PP_/D

Worst setup endpoints of ECO 2 (run 16) in func mode at SS:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - 5.92
     - u_drain/sram_macro[1]$_SDFF_PN1_/QN
     - u_drain/read_word[86]$_DFF_P_/D
   * - 6.21
     - u_drain/ranging_hold_valid$_SDFFE_PN0P_/QN
     - u_drain/u_ranging_ram1/u_macro/wd_in[12]
   * - 6.28
     - u_mixer/cos_code[17]$_DFF_P_/QN
     - u_mixer/product[0].middle[47]$_DFF_P_/D
   * - 6.51
     - u_drain/u_mixer/sin_code[3]$_DFF_P_/QN
     - u_drain/u_mixer/product[0].middle[14]$_DFF_P_/D
   * - 6.51
     - u_hb2/middle[44]$_DFF_P_/QN
     - u_hb2/sum[32]$_DFF_P_/D

Worst hold endpoints of release 1.1 (run 15) in func mode at FF:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - 1.99
     - chain_in_q[3]
     - u_chain_reg/chain_out_q[3]$_DFF_P_/D
   * - 3.35
     - chain_in_i[15]
     - u_chain_reg/chain_out_i[15]$_DFF_P_/D
   * - 3.42
     - chain_in_time[6]
     - u_chain_reg/chain_out_time[6]$_DFF_P_/D
   * - 3.50
     - chain_in_i[1]
     - u_chain_reg/chain_out_i[1]$_DFF_P_/D
   * - 3.66
     - chain_in_time[27]
     - u_chain_reg/chain_out_time[27]$_DFF_P_/D

Worst hold endpoints of ECO 2 (run 16) in func mode at FF:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
   * - 1.90
     - chain_in_q[3]
     - u_chain_reg/chain_out_q[3]$_DFF_P_/D
   * - 3.26
     - chain_in_i[15]
     - u_chain_reg/chain_out_i[15]$_DFF_P_/D
   * - 3.33
     - chain_in_time[6]
     - u_chain_reg/chain_out_time[6]$_DFF_P_/D
   * - 3.41
     - chain_in_i[1]
     - u_chain_reg/chain_out_i[1]$_DFF_P_/D
   * - 3.58
     - chain_in_time[27]
     - u_chain_reg/chain_out_time[27]$_DFF_P_/D

Leakage fell by 0.789 mW (29%) and the whole by 2.12 mW (3.6%), since RVT cells also switch with less internal energy; on the chip's twelve instances that is 25 mW.
What is left above the 1.691 mW floor is 0.228 mW: 0.076 mW in 1,069 SLVT data cells, most of them on paths within a few ps of the reserve or between the ports and the flops, 0.049 mW in LVT flops on the interface and reference leaves, and the rest in cells already LVT or RVT.

Swappable cells of ECO 2 (run 16) by flavour and worst setup slack at SS, ps:

.. list-table::
   :header-rows: 1

   * - slack
     - SLVT
     - LVT
     - RVT
   * - below 0
     - 0
     - 0
     - 0
   * - 0 to 10
     - 49
     - 102
     - 406
   * - 10 to 20
     - 196
     - 249
     - 824
   * - 20 to 50
     - 358
     - 722
     - 4347
   * - 50 to 100
     - 178
     - 532
     - 7585
   * - 100 to 150
     - 125
     - 438
     - 5799
   * - 150 to 200
     - 33
     - 54
     - 3854
   * - 200 to 300
     - 25
     - 50
     - 5531
   * - 300 to 500
     - 8
     - 13
     - 6598
   * - 500 and more
     - 97
     - 88
     - 6041

``runs/eco2-flavours.png`` draws every placed cell by flavour, release 1.1 on the left and ECO 2 on the right (``make eco2-picture``, ``scripts/flavour_map.py``; SLVT red, LVT amber, RVT grey, SRAMs blue): the cells that keep SLVT or LVT lie along the paths nearest the reserve, in the chain register column at the centre and in the register port and interface logic at the top edge.

The views
---------

``views_eco2/`` holds ECO 2's views, listed under ``[[rebuilt]]``.
Against release 1.1's ``views_eco1/``, the LEF and the pin map are equal, and ``scripts/compare_liberty.py views_eco1 views_eco2`` finds only table numbers changed:

.. code-block:: text

   model     tables changed   largest change (ps or fF)   pin capacitance (fF)   area (um2)
   SS max      447 of  1716     3.19433 (line 155)           0.00000              unchanged
   SS min      439 of  1716     0.83122 (line 367)           0.00000              unchanged
   TT max      446 of  1716     2.52662 (line 155)           0.00000              unchanged
   TT min      438 of  1716     0.63846 (line 1162)          0.00000              unchanged
   FF max      446 of  1716     2.12388 (line 155)           0.00000              unchanged
   FF min      438 of  1716     0.57328 (line 1138)          0.00000              unchanged

The models stay within 10 ps of the routed macro at every corner (``compare_views_*`` of the project's checks).
The hand-off SDC's mean-arrival reference of ``clk`` moved from ``u_hb3/accumulate[0].accumulator[59]`` to ``accumulator[26]``, and the read-back FF hold on ``chain_in_q[3]`` went from 1.81 to 1.69 ps.

Not done here
-------------

Release 1.2's clean-checkout run, with the three sign-offs side by side, is not part of this record.
