glasseye-CHN interface
======================

This note gives what is seen at the ports and registers of ``glasseye_chn``.
A testbench can be written from it and :doc:`specification` alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1,125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 250 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``chain_in_i``, ``chain_in_q``
     - in
     - 16 each
     - ``clk``
     - west
     - bus sample
   * - ``chain_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - bus sample valid
   * - ``chain_in_time``
     - in
     - 32
     - ``clk``
     - west
     - bus sample time
   * - ``chain_out_i``, ``chain_out_q``, ``chain_out_valid``, ``chain_out_time``
     - out
     - 65
     - ``clk``
     - east
     - the chain inputs, one cycle later
   * - ``fft_data``
     - out
     - 128
     - ``clk``
     - south
     - four samples
   * - ``fft_valid``
     - out
     - 1
     - ``clk``
     - south
     - beat valid
   * - ``fft_ready``
     - in
     - 1
     - ``clk``
     - south
     - engine takes the beat
   * - ``fft_first``, ``fft_last``
     - out
     - 1 each
     - ``clk``
     - south
     - first and last beat of a unit
   * - ``fft_kind``
     - out
     - 1
     - ``clk``
     - south
     - 0 symbol, 1 window
   * - ``fft_tag``
     - out
     - 8
     - ``clk``
     - south
     - symbol number mod 256, or the descriptor's tag
   * - ``fft_error``
     - out
     - 1
     - ``clk``
     - south
     - on the last beat: the unit's data is not valid
   * - ``fft_restart``
     - out
     - 1
     - ``clk``
     - south
     - the first beat since ``rst_n``
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - north
     - descriptor offered
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - north
     - descriptor
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - north
     - descriptor taken
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1 each
     - ``cfg_clk``
     - north
     - request level, write
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - north
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - acknowledge level
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     -
     - north
     - chains 0 to 7 in ``clk``, chain 8 in ``cfg_clk``

``test_mode`` and ``scan_en`` are low in functional operation.

Chain bus
---------

``chain_out_*`` repeat ``chain_in_*`` one ``clk`` cycle later, in every mode and during either reset.
The bus is never stalled, and the block takes a sample on every cycle in which ``chain_in_valid`` is high.

FFT port
--------

A beat is transferred on a rising edge of ``clk`` at which ``fft_valid`` and ``fft_ready`` are both high.
While ``fft_valid`` is high and ``fft_ready`` low, every ``fft_*`` output holds.
``fft_data`` lane k (bits 32k+31 to 32k) holds a sample with I in its low half.
A symbol beat b carries body samples 4b to 4b+3, and a window beat b carries rotated window samples 4b to 4b+3, with zero in the lanes past the window's end.
``fft_error`` is meaningful on a beat with ``fft_last``, and is low on every other beat.
While ``fft_valid`` is low, the other ``fft_*`` outputs except ``fft_restart`` have no meaning.

``fft_restart`` is high from reset until the first beat after the reset has been transferred, and low otherwise.
That beat always has ``fft_first``.
On it the engine discards every unit of this instance that it still holds open, and it joins later beats by kind and tag as usual.

Window segments of one window are never interleaved with another window's beats, but a symbol burst can stand between two segments.
Tags of windows that can be open at the same time must differ, which is the scheduler's duty.

Descriptor port
---------------

A descriptor is transferred on a rising edge at which ``desc_valid`` and ``desc_ready`` are both high.
``desc_ready`` is high while the four-entry queue has room, ``CTRL.RNG_EN`` is set and the block is out of reset.
The window at the head holds its entry until its last beat enters the output queue.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - start
     - timestamp of the window's first sample before the timing advance; bits 2:0 ignored
   * - 42:32
     - length
     - window length in decimated samples, minus one (1 to 2,048)
   * - 48:43
     - context
     - context table entry, 0 to 63
   * - 56:49
     - tag
     - carried on every beat of the window
   * - 63:57
     - reserved
     - ignored

Context entry
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 17:0
     - offset
     - frequency offset, signed, in cycles per decimated sample times 2^18 (about 391 Hz per step)
   * - 27:18
     - advance
     - timing advance, 0 to 1,023 decimated samples; the window opens this many samples before its start

Registers
---------

Addresses select 32-bit words.
Reads of bits that the table does not list return zero, and writes to them are ignored.
An address not in the table reads as zero, ignores writes and is acknowledged as usual.
Counters are 16 bits, stop at 65,535, and clear on any write.
A unit that is sent is counted, and its sticky bit set, when its last beat enters the output queue, up to four beats before that beat is transferred.
A jump is counted in ``TIME_JUMPS`` and flagged in ``STATUS.TIME_JUMP`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x47454303
     - block identifier, with the revision in bits 7:0 (0x01 release 1.0, 0x02 releases 1.1 to 1.3, 0x03 release 2.0)
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``SYM_EN``, bit 1 ``RNG_EN``
   * - 0x002
     - ``STATUS``
     - RW1C, RO
     - 0
     - sticky: bit 0 ``TIME_JUMP``, 1 ``SYM_LATE``, 2 ``SYM_ABANDONED``, 3 ``SYM_OVERRUN`` (a symbol sent with ``fft_error``), 4 ``SYM_DROPPED``, 5 ``WIN_LATE``, 6 ``WIN_OVERRUN`` (a window sent with ``fft_error``, for any reason); read only: bit 8 ``SYM_ACTIVE`` (writer armed or writing), bit 9 ``NCO_LOCKED``, bits 12:10 descriptor queue level
   * - 0x003
     - ``NCO_FREQ``
     - RW
     - 0
     - phase step per bus sample
   * - 0x004
     - ``NCO_PHASE``
     - RW
     - 0
     - phase at time zero
   * - 0x005
     - ``SYM_START``
     - RW
     - 0
     - time of symbol 0's first CP sample; bits 2:0 read as written and are ignored
   * - 0x006
     - ``SYM_CONFIG``
     - RW
     - 0
     - bit 0 ``SIZE`` (0 for 2,048, 1 for 4,096), bits 26:16 ``CP_LEN``
   * - 0x007
     - ``TIME_JUMPS``
     - counter
     - 0
     - jumps seen on the bus
   * - 0x008
     - ``SYM_DONE``
     - counter
     - 0
     - symbols completed by the writer, dropped ones included
   * - 0x009
     - ``SYM_ERRORS``
     - counter
     - 0
     - symbols sent with ``fft_error`` or dropped
   * - 0x00A
     - ``WIN_DONE``
     - counter
     - 0
     - windows sent without ``fft_error``
   * - 0x00B
     - ``WIN_ERRORS``
     - counter
     - 0
     - windows discarded as late or sent with ``fft_error``
   * - 0x00C
     - ``TIME_NOW``
     - RO
     - 0
     - time of the latest valid bus sample
   * - 0x00F
     - ``SCRATCH``
     - RW
     - 0
     - no effect
   * - 0x100 to 0x13F
     - ``CONTEXT[n]``
     - RW
     - kept
     - context table entry n, bits 27:0

``SYM_START`` and ``SYM_CONFIG`` are copied when ``SYM_EN`` rises, so writes to them while ``SYM_EN`` is set take effect at the next enable.
``NCO_FREQ`` and ``NCO_PHASE`` take effect when the NCO locks again, within 64 valid samples of the acknowledge.
``CTRL.RNG_EN`` only stops new descriptors; queued windows are still drained.

Register protocol
-----------------

The requester may raise ``cfg_req`` only while ``cfg_ack`` is low, and must hold ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack`` rises.
The block raises ``cfg_ack`` once the access is done in ``clk``, with ``cfg_rdata`` for a read held until ``cfg_ack`` falls.
The requester then drops ``cfg_req``, and the block drops ``cfg_ack``.
A write has taken effect in ``clk`` before ``cfg_ack`` rises.
A write to any register but ``CONTEXT[n]`` takes effect a fixed number of ``clk`` cycles after its request leaves the synchronizer.
The acknowledge rises about five ``cfg_clk`` cycles after ``cfg_req``, and a whole four-phase cycle takes about nine, so the port serves about 28 million accesses a second.
``cfg_clk`` may stop at any time.
An access then finishes when it runs again, and nothing in ``clk`` waits for it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register access to ``CONTEXT[n]`` in the cycle of a context fetch
     - the fetch goes first and the register access one cycle later; either order is possible for a write and a fetch of the same entry whose requests meet within the crossing's latency
   * - write of ``CONTEXT[n]`` acknowledged before a descriptor naming n is taken
     - the descriptor sees the new value
   * - descriptor naming n taken before the write's ``cfg_req`` rises
     - the descriptor sees the old value
   * - write of ``NCO_FREQ`` or ``NCO_PHASE`` while samples flow
     - the NCO relocks within 64 valid samples; decimated samples within 512 bus samples of the change are not specified
   * - write of ``SYM_START`` or ``SYM_CONFIG`` while ``SYM_EN`` is set
     - no effect until the next rise of ``SYM_EN``
   * - ``SYM_EN`` cleared during a symbol
     - the open symbol is abandoned; queued symbols are still sent
   * - ``SYM_EN`` set after ``SYM_START`` has passed
     - ``SYM_LATE`` is set, and no symbol is written until ``SYM_EN`` is cleared and set again
   * - write to a sticky ``STATUS`` bit in the cycle it is set again
     - the bit stays set
   * - write to a counter in the cycle it counts
     - the counter reads zero afterwards
   * - timestamp jump
     - ``TIME_JUMP`` set and counted; the open symbol is abandoned (``SYM_ABANDONED``); the NCO relocks; decimated samples within 512 bus samples of the jump are not specified; every window queued or being sent at the jump is sent with ``fft_error``, unless it reaches the head of the queue after the jump and is then discarded as late, and after a backward jump it waits only for words not written since reset; a symbol whose last samples are still in the halfbands may be sent or abandoned
   * - timestamp wrap from 0xFFFFFFFF to 0
     - not a jump; every comparison is a signed difference
   * - window reaching the head of the queue 1,792 or more decimated samples after its opening
     - discarded without any beat, ``WIN_LATE`` set, ``WIN_ERRORS`` counted
   * - window whose opening is still ahead
     - waits for its samples, for up to 2^31 bus samples
   * - back-to-back or overlapping windows, any advances
     - back-to-back windows are each sent in full from the ring; an overlapping window is sent in full if it reaches the head of the queue less than 1,792 decimated samples after its opening
   * - ``fft_ready`` low for up to 12,000 consecutive cycles, with every window taken before its opening and opening no more than 128 decimated samples before the end of the window ahead of it
     - no overrun and no late window
   * - a unit's words overwritten before they are read
     - the unit is sent in full with ``fft_error`` on its last beat, and counted, exactly when at least one of its words was overwritten before it was read: symbol ring word n by the writer's word n + 1,536 in its SRAM, and ranging ring word X (time bits 31:5) once a word X + 512 or later in time (a signed difference) has been written, which after a forward jump can happen before anything is written in its place; a write that meets the read of the word it replaces waits a cycle, so the read gets the old word
   * - symbol completed with four symbols queued
     - the new symbol is dropped, ``SYM_DROPPED`` set, ``SYM_ERRORS`` counted

Resets
------

Each reset is sampled by two flops in its own domain, for assertion and release.
The domain is in reset from the second rising edge of its clock at which its reset pin is sampled low, to the second edge at which it is sampled high.
A transfer at the edge where the domain enters reset is still made, and is then lost with the queues.
A reset pulse must cover at least three edges of its clock.
At power-up both resets must be asserted, and ``cfg_rst_n`` must be released at least two ``clk`` cycles before ``rst_n``.
The register request level in ``cfg_clk`` has no defined value before its first reset, so a ``clk`` domain released earlier can see a request that was never made.

.. list-table::
   :header-rows: 1

   * - reset
     - meets
     - outcome
   * - ``rst_n``
     - chain bus
     - no effect; ``chain_out_*`` keep repeating ``chain_in_*``
   * - ``rst_n``
     - descriptor transfer
     - ``desc_ready`` is low in every cycle in reset, so no descriptor is taken at an edge in reset; descriptors queued or being drained are lost
   * - ``rst_n``
     - FFT burst or segment
     - ``fft_valid`` is low in every cycle in reset, so no beat is transferred at an edge in reset; the open unit is abandoned without ``fft_last``, and the next beat after release has ``fft_first`` and ``fft_restart``
   * - ``rst_n``
     - register access
     - no access is performed while ``clk`` is in reset; a request pending at the reset is performed after release and acknowledged then; an acknowledge that was already crossing back when the reset arrived can still rise, within three ``cfg_clk`` cycles of the reset
   * - ``rst_n``
     - registers and counters
     - return to their reset values; the context table keeps its contents
   * - ``rst_n``
     - first cycle after release
     - a descriptor offered as ``desc_ready`` first rises is taken normally; ``desc_ready`` rises in the first cycle out of reset if ``RNG_EN`` is set, which after reset it is not, so it rises once ``CTRL`` is written
   * - ``cfg_rst_n``
     - register request not yet seen by ``clk``
     - dropped; no register changes
   * - ``cfg_rst_n``
     - register access already taken by ``clk``
     - a write is performed in full with the held address and data, never in part; ``cfg_ack`` stays low in reset and the acknowledge is not given
   * - ``cfg_rst_n``
     - ``cfg_ack`` high
     - ``cfg_ack`` drops in the first cycle in reset; ``cfg_rdata`` is then meaningless
   * - ``cfg_rst_n``
     - first request after release
     - served normally once the ``clk`` side has finished any earlier access
   * - ``cfg_rst_n``
     - everything in ``clk``
     - no effect
