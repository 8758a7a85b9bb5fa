glasseye-CHN specification
==========================

glasseye-CHN takes one OFDMA channel off the upstream wideband bus of a DOCSIS 4.0 cable termination chip.
It mixes the channel to baseband, decimates it by eight, and hands symbol bodies and ranging windows to the shared FFT engine.
It is hardened as one flat macro, ``glasseye_chn``, on ASAP7 at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C with 5% OCV.
The chip places twelve instances, a row of six on each upstream port's wideband bus, abutted west to east.

This document is the plan of record: function, clocking, floorplan and the main budgets.
What is seen at the ports and registers, with the outcome of every meeting of requests, is in :doc:`interface`.
The generated coefficient and sine tables are in :doc:`tables`.

Data path
---------

The bus carries one sample per valid cycle, with no pattern guarantee.
At 1,125 MHz the 819.2 Msps stream fills 72.8% of cycles, but every stage must take a sample on every cycle for as long as ``chain_in_valid`` stays high.
Nothing upstream can be stalled.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - input rate
     - work
   * - chain register
     - ``chain_reg``
     - 819.2 Msps
     - 65 bits west to east, one register, no reset
   * - NCO
     - ``nco``, ``sincos``
     - 819.2 Msps
     - 32-bit phase locked to the timestamp, 16-bit cosine and sine
   * - mixer
     - ``mixer``
     - 819.2 Msps
     - complex multiply, convergent rounding and saturation to 16 bits
   * - halfband 1
     - ``halfband_par``
     - 819.2 Msps
     - 11 taps, fixed coefficients as shift-add
   * - halfband 2
     - ``halfband_par``
     - 409.6 Msps
     - 23 taps, same structure
   * - halfband 3
     - ``halfband_mac``
     - 204.8 Msps
     - ``HB3_TAPS`` taps (43 to 63, 4k-1), multiply-accumulate units at the full clock
   * - symbol writer
     - ``symbol_writer``
     - 102.4 Msps
     - symbol timing from ``SYM_START``, CP drop, four samples to a word
   * - ranging
     - ``ranging``
     - 102.4 Msps
     - continuous ranging ring writes, descriptor queue, context fetch
   * - drain
     - ``drain``, ``mixer``, ``sincos``
     - up to one beat a cycle
     - symbol bursts and window segments to the FFT port, window rotation
   * - register port
     - ``reg_port``, ``reg_file``
     -
     - four-phase port on ``cfg_clk``, registers in ``clk``

Samples are two's complement, 16 bits each for I and Q.
A sample in a 32-bit lane has I in bits 15:0 and Q in bits 31:16, and a 128-bit word holds four samples in time order from lane 0 (bits 31:0) upwards.

Timestamp
~~~~~~~~~

``chain_in_time`` counts 819.2 MHz sample periods and advances by one, modulo 2^32, with each valid sample.
A valid sample whose time is not the previous valid sample's time plus one is a jump.
A jump is counted (``TIME_JUMPS``) and flagged (``STATUS.TIME_JUMP``), and it has the effects listed under each unit below.
The first valid sample after ``rst_n`` is never a jump.
Times are always compared as signed 32-bit differences, so the wrap of the timestamp needs no special case.

NCO
~~~

The NCO phase for the sample with time *t* is

   phase(t) = (NCO_PHASE + NCO_FREQ * t) mod 2^32

so every instance with the same settings has the same phase, whatever happened before.
In hardware the phase is an accumulator that adds ``NCO_FREQ`` on each valid sample.
It is seeded with the product above, computed one bit a cycle for a time 64 samples ahead, and loaded when that sample arrives.
A seed is computed after reset, after each write of ``NCO_FREQ`` or ``NCO_PHASE``, and after a jump.
Until it is loaded, ``STATUS.NCO_LOCKED`` is clear and the mixer output is not specified.
The NCO locks within 64 valid samples (plus 40 cycles) of the event.

Sine and cosine come from the top 18 bits of the phase.
Bits 17:16 are the quadrant *q*, bits 15:9 the segment *i* of the quarter turn, and bits 8:0 give the fine offset *d* = bits 8:0 minus 256, from the segment's midpoint.
With the four tables S, C, SF and CF of :doc:`tables`, and ``>>>`` a shift right that rounds towards minus infinity,

   sin_q = S[i] + ((CF[i] * d) >>> 10)

   cos_q = C[i] - ((SF[i] * d) >>> 10)

and the quadrant maps (sin_q, cos_q) to (sin, cos) as (sin_q, cos_q), (cos_q, -sin_q), (-sin_q, -cos_q) and (-cos_q, sin_q) for *q* = 0 to 3.
S and C are the sine and cosine of the segment midpoint at an amplitude of 32,766, and SF and CF are those times pi/128.
The error against an ideal sine is at most about 2 LSB, and the worst spurious tone lies below -90 dBc.

Mixer
~~~~~

The mixer multiplies the sample by exp(-j phase):

   I' = round15(I * cos + Q * sin)

   Q' = round15(Q * cos - I * sin)

where round15 divides by 2^15 with convergent rounding and saturates to 16 bits (below).
The same ``mixer`` and ``sincos`` modules rotate ranging windows in the drain.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``roundF(v)`` takes the integer *v*, forms q = floor(v / 2^F) and the remainder r = v - q * 2^F, and adds one to q where r is more than 2^(F-1), or exactly 2^(F-1) with q odd.
The result is then limited to the range -32,768 to 32,767.
Each halfband output and each mixer output is rounded and saturated this way, and nothing else in the path rounds.

Halfband filters
~~~~~~~~~~~~~~~~

Each filter of N taps (N = 4k-1) keeps the last N samples of its input, x[0] the newest.
With centre c = (N-1)/2 and pair coefficients P[j] at scale 2^F,

   y = roundF( 2^(F-1) * x[c] + sum over j of P[j] * (x[c-2j-1] + x[c+2j+1]) )

.. list-table::
   :header-rows: 1

   * - filter
     - taps
     - F
     - pairs
     - decimates when the input's time mod M is R
     - output time
   * - HB1
     - 11
     - 15
     - 3
     - M = 2, R = 1
     - input time - 5
   * - HB2
     - 23
     - 17
     - 6
     - M = 4, R = 2
     - input time - 22
   * - HB3
     - ``HB3_TAPS``
     - 17
     - (HB3_TAPS + 1) / 4
     - M = 8, R = 4
     - input time - 4 (HB3_TAPS - 1) / 2

Each filter shifts every input into its delay line.
It produces an output on an input whose time satisfies its rule, unless it produced one on the input just before.
In a continuous stream the rule picks every second input; the extra condition keeps outputs at least two inputs apart after a jump.
The output carries the time of the input that made it, less the filter's group delay, so a decimated sample's time is a multiple of eight and is the time of the bus sample at its centre.
With ``HB3_TAPS`` = 43, as set after the trial synthesis, the decimated sample with time T is complete when the bus sample T + 111 arrives (T + 135 at 55 taps).

The delay lines have no reset.
A decimated sample is specified when the bus carried the times T - 512 to T + 512 without a jump, with the NCO locked and the block out of reset over that span.
Near a jump only the values are open, since the rule above still decides which decimated samples are produced and their times.

Halfband 3 has two multiply-accumulate units per rail, each serving a fixed half of the coefficient pairs, so that its operand mux stays narrow.
An output needs at most (HB3_TAPS + 1) / 8 cycles of each unit, and outputs are at least eight cycles apart, so throughput does not depend on ``HB3_TAPS`` across its range.

Symbols
~~~~~~~

The symbol grid is set by ``SYM_START`` (low three bits ignored), the FFT size N (2,048 or 4,096) and the CP length (0 to 2,047 samples).
Symbol m spans the decimated samples from SYM_START + 8 m (N + CP) on, N + CP of them, and its first CP samples are dropped.
The writer copies these settings when ``CTRL.SYM_EN`` rises and then waits.
If the first decimated sample it sees has time equal to SYM_START it starts symbol 0 there.
If the first decimated sample it sees, or a later one while it waits, is past SYM_START, it sets ``STATUS.SYM_LATE`` and stays idle until ``SYM_EN`` is cleared and set again.

The body samples are packed four to a word and written to the symbol ring, 1,536 words on six macros, at consecutive ring words modulo 1,536.
Word w of the ring is in macro w mod 6, at address w div 6.
A symbol is queued for draining when its last word is written, with the tag m mod 256.
A symbol queue holds four symbols besides the one being sent, and a symbol that completes with the queue full is dropped and counted.

A jump, or a decimated sample whose time is not the previous one's plus eight, abandons the symbol being written (it is never queued), sets ``STATUS.SYM_ABANDONED`` and leaves the writer idle until it is enabled again.
A symbol whose last samples are still in the halfbands when the jump arrives may be sent or abandoned.
A jump between two symbols also sets ``SYM_ABANDONED`` and leaves the writer idle, and a jump while the writer waits for ``SYM_START`` abandons nothing.
Clearing ``SYM_EN`` also abandons an open symbol, without a flag.

Ranging windows
~~~~~~~~~~~~~~~

Every decimated sample is written into the ranging ring, 2,048 samples in 512 words on two macros, at sample index (T / 8) mod 2,048.
The ring thus always holds the latest 2,048 decimated samples, each at a place given by its time.
Word j holds times 32 j to 32 j + 31 (modulo the ring), lies in macro j mod 2 at address j div 2, and is written when its last sample arrives.

A descriptor (64 bits, laid out in :doc:`interface`) gives a start time S, a length L of 1 to 2,048 samples, a context number and a tag.
It enters a four-entry queue, and its 28-bit context is fetched from the context table in the next cycle.
The context holds a frequency offset f (18 bits, signed, in cycles per decimated sample times 2^18) and a timing advance a (10 bits, 0 to 1,023 decimated samples).
The window opens at O = S - 8 a (with the low three bits of S ignored) and holds the decimated samples at O, O + 8, ... up to O + 8 (L - 1).
Window sample n leaves as

   rotate(x(O + 8 n), phase = (n * f mod 2^18) * 2^14)

with the mixer and sine generator above.
Windows are plain address ranges in the ring, so any number of them can overlap, in any order of opening.
A window's samples at times that the bus has not carried since the last jump are not specified, and a window taken after the jump gets ``fft_error`` from the overwrite rule alone.

Windows are drained one at a time in descriptor order.
When a window reaches the head of the queue and the newest decimated sample is 1,792 or more samples past O, the window is discarded as late, counted and flagged.
Until the first decimated sample after ``rst_n``, no window is late.
A window whose opening is still ahead waits for its samples.

Drain and FFT port
~~~~~~~~~~~~~~~~~~

A unit is a symbol or a window.
A symbol is sent as one burst of N/4 beats once its last word is written.
A window is sent in segments of at most 64 beats, segment g holding beats 64 g to 64 g + 63, as soon as the ring word holding the segment's last sample is written.
Around a jump a segment goes as follows:

- A segment whose last words a forward jump skipped is ready once a later time has been written, and a window queued at that jump is sent with ``fft_error``.
- A window queued or being sent when a backward jump arrives is sent from the words already written, with ``fft_error``, and waits only for words not written since reset.
- A window taken after a backward jump waits until the bus has carried its samples again.

At each unit boundary (no burst or segment in progress) a ready window segment goes ahead of a waiting symbol.
Symbols leave in their order, and windows in descriptor order.

A symbol beat carries four body samples in order.
A window beat carries four rotated window samples in order, and the lanes past the window's end in its last beat are zero.
``fft_first`` marks the first beat of a unit and ``fft_last`` its last, and every beat carries ``fft_kind`` (0 symbol, 1 window) and ``fft_tag``.
The engine joins a window's segments by kind and tag.

Reads never stall a burst.
Ring words are interleaved across each ring's macros, and a capture write that meets a read on the same macro waits one cycle in a holding register.
A symbol burst therefore has ``fft_valid`` high on every cycle while ``fft_ready`` is high.
A window segment goes out at one beat every four cycles or faster while ``fft_ready`` stays high, since its samples pass one a cycle through the rotator.
After ``fft_ready`` has been low, the four beats held in the output queue go out first, and the next beat follows at most 12 cycles after the fourth while the rotator refills.

Reads run SRAM, read register, output queue.
The queue holds four words, the head and three more, and a read is issued only while the registered occupancy plus the reads in flight is below four.
The head of the queue is the output register, whose D input is a 2:1 mux with ``fft_ready`` as the late select, and ``fft_ready`` reaches nothing else but the occupancy flops.

Every unit is sent with its full beat count and ``fft_last``.
A ring word is overwritten when the word one ring later (1,536 words in the symbol ring, 512 in the ranging ring) is written in its place.
A ranging ring word also counts as overwritten once any word 512 or more words later in time has been written, as after a forward jump.
If at least one of a unit's words was overwritten before it was read, ``fft_error`` is set on its last beat and the unit is counted as an overrun, and otherwise it is not.
A capture write that meets the read of the word it replaces waits in the holding register, so that read still gets the old word.
A window queued or being drained when a jump arrives is also sent with ``fft_error``, unless the late rule discards it when it reaches the head of the queue.
When ``fft_error`` is clear, every sample of the unit equals the model's.

The ports show neither the cycle of a read nor that of a ring write, so the testbench bounds both.
A decimated sample leaves the halfbands 32 cycles after the bus sample that completes it is taken at ``chain_in``, and its ring word is written one or two cycles after the word's last sample, the second when the write waits.
The bench takes a ring word as written within 40 cycles of that bus sample.
A word of a unit is read after the beat four places ahead of the beat that first carries it has been accepted, and before that beat is accepted.
Where the write of a word's replacement can fall on either side of the word's read within these bounds, the bench accepts either outcome, and elsewhere it expects the exact one.

The engine may hold ``fft_ready`` low for up to 12,000 consecutive cycles without an overrun or a late window, at any fill of the bus, for windows that are taken before their opening and open no more than 128 samples before the end of the window ahead of them.
The binding case is a window behind another window at a fill of 100%.
A hold of H cycles from the write of the last ring word of the window ahead, with a 4K symbol burst and that window's last segment still to send, brings the window behind to the head about (H + 1,024 + 256) / 8 samples after that end, which is 1,660 samples for H = 12,000.
A window that opens V samples before the end is then V + 1,660 samples past its opening, and the late rule discards it at 1,792, which leaves V below 132.
We state 128 to cover the latencies of the rotator, the output queue and the head check.
A window segment behind a 4K symbol burst has more room.
Its first word is overwritten 449 words (14,368 cycles) after the segment becomes ready, less 1,024 cycles for the burst and 256 for the segment itself, which leaves 13,088 cycles.
A 4K symbol with no CP leaves 15,104 cycles (512 words of the free part, less its own burst and one segment), and 2K symbols leave 32,000.
Windows taken after their opening are left out, because a window's first word is overwritten 2,048 samples after its opening, however late it was taken.

Register port
~~~~~~~~~~~~~

The port is level-based four-phase on ``cfg_clk``: the requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, the block raises ``cfg_ack`` (with ``cfg_rdata`` for a read), the requester drops ``cfg_req``, and the block drops ``cfg_ack``.
The ``cfg_clk`` side loads the request into holding registers without reset, and keeps them until the ``clk`` side has finished with the access.
The request level crosses into ``clk`` through a two-flop synchronizer, and the acknowledge level crosses back the same way with the read data held under it.
Registers and the context table are in ``clk``.
A context read or write meets the descriptor's context fetch on the table's single port, and the fetch goes first, so the register access waits one cycle.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is active low and is sampled in its own domain by a two-flop synchronizer, for assertion as well as release.
Flops take the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
``desc_ready``, ``fft_valid`` and ``cfg_ack`` are ANDed after their flops with the registered reset, so each drops in the cycle in which the flops first see the reset.
A reset pulse must last at least three cycles of its clock.
In test mode the synchronizers are bypassed and the reset pins act directly.

The chain register has no reset, so one instance's reset never breaks the row.
The filter delay lines have no reset either, and the context table keeps its contents.
:doc:`interface` gives the outcome of every transfer that meets a reset of either side.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 889 ps
     - everything outside the register port's ``cfg_clk`` side
   * - ``cfg_clk``
     - 4 ns, asynchronous to ``clk``
     - the register port's request capture and acknowledge

The modes are ``func`` (``test_mode`` = 0 and ``scan_en`` = 0 by case analysis) and ``shift`` (``test_mode`` = 1 by case analysis, both clocks at 10 ns).
In ``shift`` the scan enable is timed as an input with its port budget rather than held, so that the scan enable tree and the clock gates' test enables are timed in some mode.
The flow's own constraints leave ``scan_en`` free, so shift hold is repaired behind the gates.

Scan is full: eight chains in ``clk`` and one in ``cfg_clk``, stitched by location and balanced.
No chain ends on a synchronizer's first stage.
Once the clock tree is built, each chain is ordered again so that the flops of one clock leaf follow each other, which keeps the shift paths' hold repair to the hops between leaves.
Clock gates are ``ICGx*`` cells behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.
The registered sample valid drives the clock-gate enables for the mixer and the front delay lines, one replicated valid flop per unit, rather than a thousand flop enables.

The tree must give at most 350 ps of insertion delay and 80 ps of skew, so that the chip can balance twelve copies.
Insertion delay counts from the clock port's loads, since the port's driver belongs to the chip's tree.
The flow clones each clock gate until every copy clocks at most 32 registers within 40 um and places it at their centre, so the gates sit at the leaves of one tree and no branch runs out to a distant gate.
The SRAM clock pins hang on their own branch, timed to arrive before the flops that drive their inputs, so that the macros' 50 ps hold is met without buffer chains.
The chain register gets three leaf buffers of its own beside its column, fed from the tree buffer that brings it nearest 8 ps before the mean arrival at SS and FF: each half of the chain crossing carries its share of the skew between copies from that mean, and of the chain register's paths its inputs' hold is the side that binds, so 8 ps of their setup goes to their hold.
The FFT port's registers (those that ``fft_ready`` reaches and those that drive the port's outputs) get six leaf buffers of their own along the south edge, 26 registers to a leaf, behind one trunk buffer fed from the tree buffer that brings them nearest 16 ps after the mean, since setup from ``fft_ready`` binds there and the port's hold and output setup have room.
A tree buffer whose children all lie more than 60 um away moves to their centre, so that a branch that crosses the SRAM row crosses it on one wire, and a register more than 35 um from its leaf buffer moves to a nearer leaf of the same tree.
The reset pins' paths get their shift-mode hold after the tree is built, in a session with the shift constraints, since both the functional and the flow's constraints drop hold from them.
After routing, the last hold and slew misses are mended by swapping cells between SLVT, LVT and RVT, which leaves every wire in place.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - symbol ring
     - ``fakeram_256x128``
     - 6
     - 1,536 words of four samples
   * - ranging ring
     - ``fakeram_256x128``
     - 2
     - 512 words, 2,048 samples
   * - context table
     - ``fakeram7_64x28``
     - 1
     - 64 modem contexts

The wrappers ``sram_256x128`` and ``sram_64x28`` hold the macros.
We write our own simulation models for both, because the kit's 64x28 ships an empty stub and its 256x128 model ORs a write into the old word.
A read returns the old word when it meets a write to the same address, and the read data is not held when the macro is not enabled.
The kit has typical timing only for these macros, so every figure that depends on them is an estimate.

Floorplan
---------

The outline follows from the first synthesis: cells plus macros over the core at 53%, height 1.0 to 1.3 times the width.
The plan's estimate is 7,000 um2 of cells and 11,324 um2 of macros, about 34,500 um2, or roughly 180 x 192 um.
From north to south:

#. North band, about 12 um. Pins of the descriptor, register, clock and test groups. Register port, register file, descriptor queue, and the context table at the north-east.
#. Datapath band, about 65 um. The chain pins sit at mid-height of this band on both edges. The chain register is a fixed bit-sliced column on the die's centre line, so each half of the crossing gets about 90 um. NCO and mixer sit beside it, the halfbands follow, and the symbol writer and ranging writer sit on the band's south side above the SRAM channels.
#. SRAM row, about 88 um. The eight 256x128 macros stand in four facing pairs (west one ``MY`` with pins east, east one ``R0`` with pins west) with a 7 um routing channel between partners and placement blocked in it. Symbol pairs lie west and centre, the ranging pair east. Write data and addresses enter at the channel tops, and read data leaves at the bottom.
#. South band, about 18 um. Drain, read register and output queue. The SRAM select registers stand here beside the read mux that they steer, not among their drivers north of the row. The FFT output register is a fixed row over its pins, which sit at the centre of the south edge with ``fft_ready`` in the middle of the group.

The row needs 8 x 16.72 + 4 x 7 + 3 x 1.5 = 166 um.
If the outline comes out narrower, the ranging pair moves to the north-east beside the context table.

The chain register and the FFT output register are placed by script as fixed bit-sliced structures, with their local clock buffers, as described in "Structured Datapath Placement" (sections "Pipeline register - clocks" and "Data Path combined with Control logic").

Signals use M1 to M7.
The grid has M1 and M2 rails, M5 straps every 5.4 um that also cross the 256x128 SRAMs to reach their M4 supply stripes, M6 straps, and M7 straps every 10.8 um that are the macro's supply pins.
The context table draws 3.4 mW at SS through only eight M4 stripes a rail, so it has M5 and M6 straps of its own every 1.08 um, which took its drop from 14.9 mV in run 11b to 5.4 mV in run 12 and in run 13, release 1.0.
The chip joins them on M8.
The drop limit is 3% per rail at SS, counting 1.0 mW for each 256x128 and 0.2 mW for the 64x28.
The chip's grid adds its own drop to ours, so we design the block to 1.5% and state the measured figure in the integration notes (run 13, release 1.0, and runs 22 and 24, release 2.0: 0.85%).

Spare cells
~~~~~~~~~~~

From release 1.3 (ECO 3) the block carries spare cells, so that a late logic fix can be made by a change of metal alone.
They are the one kind of cell in the block that serves no function yet.
They stand in 44 clusters, each of 17 spares and two ``TIELOx1`` tie cells.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - per cluster
     - why this flavour
   * - inverter
     - ``INVx2`` LVT, ``INVx4`` SLVT
     - 2, 1
     - the strong one for a fix on a path with a few picoseconds of slack
   * - buffer
     - ``BUFx2`` RVT, ``BUFx4`` SLVT
     - 1, 1
     - the weak one as delay for a hold fix, the strong one for setup
   * - NAND and NOR
     - ``NAND2x1``, ``NOR2x1`` LVT
     - 2, 2
     - faster than the RVT logic around them, a sixth of SLVT's leakage
   * - AOI and OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` LVT
     - 1 each
     - as above
   * - XOR and XNOR
     - ``XOR2x2``, ``XNOR2x2`` LVT
     - 1, 1
     - the sizes whose pins are on M1
   * - flop
     - ``SDFHx2`` LVT (scan), ``DFFHQNx1`` LVT
     - 1, 1
     - a scan flop that a fix can also stitch into a chain, and a plain flop with its pins on M1

The clusters follow the logic.
A lattice of 8 by 10 points over the core gives each standard cell its nearest point, each point that serves a cell gets a cluster at the centroid of the cells it serves, and clusters that serve few cells are dropped where every one of those cells keeps another cluster within 18 um.
No standard cell is then farther than 17.3 um from the centre of a cluster, and the bound that the project's check holds is 20 um, which allows for the spread of a cluster around its centre.
A fix that takes a spare from that far adds up to 20 um of M2 or M3, about 3.5 fF.
The 836 cells are 1.5% of release 1.2's 54,887 and leak an estimated 0.018 mW at SS and 100 C, most of it in the 88 SLVT cells.

Every input of a spare, the flops' clock pins included, is tied to a tie net of its own cluster, and every output is open.
The spares are on no scan chain and add no clock sink, so the tree, the port registers' leaf arrivals and the Liberty models stay as release 1.2's.
The tie nets run on M2 and M3 only, and the spares sit only where release 1.2's wiring clears their shapes on M1, V1 and M2, so that from V3 up the block is release 1.2's.
Instances are named ``spare_c<cluster>_<kind>_<index>``, tie cells ``spare_c<cluster>_tielo_<index>`` and tie nets after their tie cell, and ``glasseye_chn_spares.csv`` in the hand-off lists each one (see :doc:`integration`).

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - path
     - room
     - plan
   * - west pin to chain register
     - 320 ps, less OCV
     - about 90 um, buffered; input delay 544 ps
   * - chain register to east pin
     - 320 ps, less OCV
     - the same; output delay 544 ps
   * - ``fft_ready`` to output register
     - 889 - 580 - 25 = 284 ps
     - pin buffer, three-level tree to about 140 mux selects, setup; about 170 ps with the row at the pins
   * - output register to FFT pins
     - 284 ps
     - register beside its pin
   * - descriptor in
     - 889 - 400 - 25 = 464 ps
     - queue at the north edge
   * - SRAM read
     - 864 ps
     - 218 ps clock to output (plus 10% for a typical-only view), at most 120 um, mux into the read register
   * - halfband 3 accumulate
     - 864 ps
     - one adder of about 40 bits

The chain's 320 ps is what the neighbour's half of the crossing takes, so each of our halves must also fit in 320 ps, or two abutted copies miss the cycle between them.
The constraints therefore set 889 - 320 - 25 = 544 ps of input and output delay on the chain ports, tighter than the specification's 320 ps budget.
The chain register drives only the east pins and the datapath's input register beside it.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
   * - chain register and input
     - 300
   * - NCO
     - 4,000
   * - mixer
     - 5,000
   * - halfband 1 and 2
     - 8,000
   * - halfband 3 at 55 taps
     - 15,000
   * - symbol writer
     - 2,000
   * - ranging and drain rotator
     - 7,500
   * - drain and FFT port
     - 3,500
   * - register port and file
     - 3,000
   * - tree, repair and hold buffers
     - 2,000
   * - total
     - about 50,000

The first synthesis replaced these figures.
The whole design came to 53,683 cells at 55 taps and 52,498 at 43, both above the plan before any tree, repair or hold buffers, so ``HB3_TAPS`` is set to 43, the nearest the accepted range comes to 50,000.
Halfband 3 then has 10,060 cells and its stopband is 56.8 dB, and the drain is the largest unit, with 6,323 cells of its own plus its output queue and the window rotator's sine generator and mixer.
