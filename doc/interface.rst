Acireale-ULC slice interface
============================

This is what is seen at the ports and registers of ``ulc_slice``. The arithmetic, the chain rules and the reset rules that it refers to are in the slice specification (doc/plan.rst), sections Data path, Partial-sum chain and Clocks, resets and modes.

Ports
-----

=======================  =====  =====  ======  ==============================================================
port                     dir    width  clock   function
=======================  =====  =====  ======  ==============================================================
``clk``                  in     1              compute clock, 889 ps
``rst_n``                in     1      async   compute reset, active low
``s_axis_tdata``         in     96     clk     four antennas of one subcarrier, antenna k in bits 24k+23 to 24k, I low
``s_axis_tvalid``        in     1      clk     beat valid
``s_axis_tready``        out    1      clk     beat accepted when valid and ready are high at a rising edge
``s_axis_tlast``         in     1      clk     last beat of a symbol (checked only)
``s_axis_tuser``         in     1      clk     first beat of a slot
``psum_in_data``         in     192    clk     upstream partial sum, layer l I in 48l+23 to 48l, Q in 48l+47 to 48l+24
``psum_in_valid``        in     1      clk     beat valid, no back pressure
``psum_in_first``        in     1      clk     subcarrier 0 of a symbol
``psum_in_symbol``       in     4      clk     symbol index modulo 16
``psum_out_data``        out    192    clk     partial sum to the next slice, same layout
``psum_out_valid``       out    1      clk     beat valid
``psum_out_first``       out    1      clk     subcarrier 0 of a symbol
``psum_out_symbol``      out    4      clk     symbol index modulo 16
``hclk``                 in     1              fabric clock, 2 ns
``hresetn``              in     1      async   fabric reset, active low, released synchronously to ``hclk``
``hsel``                 in     1      hclk    AHB-Lite slave select
``haddr``                in     16     hclk    byte address
``htrans``               in     2      hclk    IDLE, BUSY, NONSEQ, SEQ
``hwrite``               in     1      hclk    write
``hsize``                in     3      hclk    transfer size, only 2 (word) is accepted
``hwdata``               in     32     hclk    write data, in the data phase
``hready``               in     1      hclk    bus ready
``hreadyout``            out    1      hclk    slave ready
``hresp``                out    1      hclk    0 OKAY, 1 ERROR
``hrdata``               out    32     hclk    read data
``irq``                  out    1      hclk    level interrupt, ``ERRORS`` and ``IRQ_ENABLE``
``scan_en``              in     1      static  scan shift enable, 0 in function
``test_mode``            in     1      static  bypasses the reset synchronizers, 0 in function
``scan_in``              in     8      clk     chains 0 to 6 on ``clk``, chain 7 on ``hclk``
``scan_out``             out    8      clk     chain outputs, 0 while ``scan_en`` is 0
=======================  =====  =====  ======  ==============================================================

Sample stream
-------------

A beat is accepted in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` can be low in any cycle and does not depend on ``s_axis_tvalid`` in the same cycle. It is low while the compute reset or the map sweep is in progress, while the last beat of an RB waits for its register file half, and in cycles in which the lanes read the sample buffers. Each subcarrier dispatched to a lane costs one input cycle, so while the lanes keep up a source that is always valid sees on average at least 7 beats accepted in every 8 cycles with 4 lanes, and the input runs more than three times faster than the lanes need. Over a short window after a stall, dispatches can bunch and take several cycles in a row.

Beats are discarded (accepted and dropped) after the sweep until the slot start that follows ``CTRL.RUN``, as the specification's Input stream section gives.

Partial-sum chain
-----------------

``psum_in_*`` and ``psum_out_*`` carry one subcarrier per valid beat. A head slice sends subcarrier k of a symbol no earlier than the schedule of ``HEAD_DELAY`` and ``HEAD_PERIOD``, in subcarrier order, never skipping one, with ``psum_out_first`` on subcarrier 0 and its symbol index. A downstream slice sends each ``psum_in`` beat exactly 4 cycles later, with its first flag and symbol index unchanged, and its data summed with the paired local result or unchanged, as the specification's Downstream section gives. The one exception is the first beat after the slice's reset when that beat lacks the first flag, which leaves unchanged in its data but with ``psum_out_first`` set and the symbol index less one (modulo 16), and marks the beats lost in the reset.

While ``psum_out_valid`` is low, ``psum_out_first`` holds the flag of the last valid beat, and it is 0 from the compute reset until the first one. ``psum_out_data`` and ``psum_out_symbol`` hold the last valid beat's values and are undefined before it.

Bit i of ``psum_in_data`` and of ``psum_out_data`` lie at the same x position on the south and north edges, and so do the valid, first and symbol bits. The pin order is delivered as a hand-off file.

AHB-Lite
--------

The slave takes word transfers only. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high. Every transfer gets one of these responses:

- OKAY with zero wait states, for the fabric registers (``ID``, ``FABRIC_STATUS``);
- OKAY after wait states, for compute registers, while the bridge carries the access to ``clk`` and back (at least 4 wait states);
- the two-cycle ERROR response for an ``hsize`` other than 2, an address that is not word aligned, an unmapped address, a refused write (below), and a compute-register access while the compute domain is in reset or becomes reset before the access completes.

IDLE and BUSY transfers get OKAY with zero wait states. A refused write changes nothing. Reads of write-only registers return 0. After ``hresetn`` rises, the first transfer's address phase must be sampled at the third rising edge of ``hclk`` or later. One sampled at the second edge is not taken and completes with OKAY and ``hrdata`` 0.

Registers
---------

Fields not listed read 0 and ignore writes. Reset values apply at ``rst_n`` for compute registers and at ``hresetn`` for fabric registers.

========  =================  ======  =======  =================================================================
address   name               access  domain   content
========  =================  ======  =======  =================================================================
0x0000    ``ID``             RO      fabric   bits 31 to 8 0x554C43, bits 7 to 0 ``LANES``
0x0004    ``FABRIC_STATUS``  RO      fabric   bit 0 ``COMPUTE_READY``: the compute domain is out of reset
0x0100    ``CTRL``           RW      compute  bit 0 ``RUN``, bit 1 ``HEAD``, bits 7 to 4 ``SHIFT``, bits 10 to 8 ``SMOOTH``; reset 0x00000400
0x0104    ``RB_COUNT``       RW      compute  bits 8 to 0, 1 to 273; reset 273
0x0108    ``HEAD_DELAY``     RW      compute  bits 15 to 0, cycles, the start delay of a head and the wait bound of a downstream slice; reset 300
0x010C    ``HEAD_PERIOD``    RW      compute  bits 15 to 0, 8.8 cycles; reset 0x0C43 (12.262)
0x0110    ``COMMAND``        WO      compute  bit 0 ``SWAP`` arms a swap, bit 1 ``SWEEP`` starts a map sweep
0x0114    ``STATUS``         RO      compute  bit 0 ``ACTIVE``, bit 1 ``ARMED``, bit 2 ``IDLE_VALID``, bit 3 ``SWEEP_BUSY``, bit 4 ``RUNNING``, bits 11 to 8 symbol index of the last kept beat
0x0118    ``ERRORS``         W1C     compute  bit 0 ``FRAMING``, bit 1 ``NO_LOCAL``, bit 2 ``REALIGN``, bit 3 ``LATE``, bit 4 ``SATURATED``; reset 0
0x011C    ``IRQ_ENABLE``     RW      compute  bits 4 to 0, one per ``ERRORS`` bit; reset 0
0x0200    ``SCORE_TABLE``    RW      compute  32 words, entry i at 0x0200 + 4i, bits 4 to 0; reset 16 - 4 (i >> 3)
0x0300    ``WEIGHT_STAGE``   RW      compute  12 words, word i holds row bits 32i+31 to 32i
0x0330    ``WEIGHT_WRITE``   WO      compute  bits 7 to 0 row address {buffer, bundle, half}: stage to row
0x0334    ``WEIGHT_READ``    WO      compute  bits 7 to 0 row address: row to stage
0x0400    ``MAP_READ``       WO      compute  bit 8 bank, bits 7 to 0 word: word to ``MAP_DATA``
0x0410    ``MAP_DATA``       RO      compute  4 words, word i holds bits 32i+31 to 32i of the last word read
========  =================  ======  =======  =================================================================

Field rules:

- ``SMOOTH`` values 5 to 7 are stored as 4. ``SHIFT`` is 0 to 15.
- ``CTRL`` fields other than ``RUN``, and ``RB_COUNT``, ``HEAD_DELAY`` and ``HEAD_PERIOD``, can be written only while ``STATUS.RUNNING`` is 0. A write that would change one of them while running is refused. A ``RB_COUNT`` write outside 1 to 273 is refused.
- ``IDLE_VALID`` is the inverse of ``ARMED``. While it is 1, the idle buffer is the one that ``ACTIVE`` does not name.
- ``WEIGHT_WRITE`` is refused when the row's buffer is the active one, when a swap is armed, or when the bundle is above 45. ``WEIGHT_READ`` of any row with a bundle up to 45 is allowed, and a ``WEIGHT_READ`` of a bundle above 45 is refused.
- ``COMMAND.SWEEP`` is refused while ``STATUS.RUNNING`` is 1, and the whole write is then refused, ``SWAP`` included. ``COMMAND.SWAP`` while armed changes nothing.
- A ``CTRL`` write while running that changes only ``RUN`` is accepted. ``SMOOTH`` is compared after values above 4 are stored as 4.
- Work accepted before a stop is completed with the settings of the moment. ``HEAD_DELAY`` and ``HEAD_PERIOD`` written while ``RUNNING`` is 0 apply at once, also to results that still wait for their schedule or for their chain beat. A ``SHIFT`` write applies to the subcarriers whose lane work begins after it, so every result is rounded and shifted with one value, and results that are already waiting keep the value that they were computed with. A change of ``CTRL.HEAD`` while results wait drops them and sets ``ERRORS.REALIGN``.
- In a chain, every downstream slice's ``HEAD_DELAY`` is at least the head's plus the largest lead of its samples over the head's, and shorter than a slot, as the specification's Downstream section gives.
- Writes to read-only registers get OKAY and change nothing. ``WEIGHT_STAGE`` and ``MAP_DATA`` have no reset value.
- ``MAP_READ`` is refused for a word above 136.
- ``ERRORS`` bits are sticky and cleared by writing 1. ``FRAMING`` is set from cycle c + 2 when the beat with the wrong ``s_axis_tlast`` is accepted in cycle c. ``NO_LOCAL`` and ``REALIGN`` are set from cycle c + 3 when the unpaired beat is valid on ``psum_in`` in cycle c, one cycle before it leaves, and ``REALIGN`` from cycle d + 2 when a result is discarded in cycle d without a beat. ``LATE`` is set from cycle c - 1 when the late beat is valid on ``psum_out`` in cycle c. ``irq`` is high while any ``ERRORS`` bit with its ``IRQ_ENABLE`` bit is set, and follows within 4 ``hclk`` cycles of the ``clk`` edge at which that condition changes.
- ``ERRORS.SATURATED`` is set by a valid beat on ``psum_out`` with any of its eight components at full scale, 0x7FFFFF or 0x800000. A beat that is valid in ``clk`` cycle c sets the bit from cycle c + 1. This holds for every beat that leaves, whether the slice is a head, pairs the beat or forwards it unchanged. ``psum_out_data`` keeps the last beat while ``psum_out_valid`` is low, and that held value never sets the bit, so after a clear the bit stays 0 until the next valid beat at full scale. A write or read of ``ERRORS`` takes effect in one ``clk`` cycle inside its transfer's wait states, so the bit is still set after a clear when a full-scale beat left in every ``clk`` cycle from the transfer's address phase to its completion. When full-scale beats leave in only some of those cycles, the read after the clear may return either value. The bit is 0 while the compute reset is asserted, and no beat leaves then.
- ``SCORE_TABLE`` entries above 16 act as 16.

Requests that meet
------------------

==========================================  ==================================================================
requests                                    outcome
==========================================  ==================================================================
host row write or read and scaler read      the scaler goes first, and the host access waits; the host's transfer completes when the row has been written or read
host map read and detector access           the detector goes first; the host's transfer completes when ``MAP_DATA`` holds the word
lane read and stream write of a buffer      the lanes go first, and ``s_axis_tready`` is low in that cycle; the ring never overwrites a subcarrier that is still to be read
``COMMAND.SWAP`` and a slot's first RB      a swap armed before the last beat of that RB is accepted flips at that slot; an arm that completes later may flip at this slot or the next, and ``STATUS.ACTIVE`` shows which
``SCORE_TABLE`` write and a score lookup    antennas 0 to 3 of an RB are looked up in cycle c + 7, where c is the cycle in which beat 22 of the RB is accepted, and antennas 4 to 7 in cycle c + 7 after beat 23; a lookup after the write's completion uses the new entry, one during its transfer may use either, so a write can reach one group of an RB and not the other
``ERRORS`` set and write-1-to-clear         the set wins, so an event in the clearing cycle stays visible
``ERRORS.SATURATED`` set and its clear      the same rule: a full-scale beat on ``psum_out`` in the cycle in which the compute domain performs the clear leaves the bit set
``rst_n`` and a pending compute access      ERROR response, or OKAY with valid data when the access had already completed in the compute domain before the reset (a reset in the last two wait states); a write may or may not have taken effect, and the reset clears it either way
``hresetn`` and a pending compute access    the access takes effect in the compute domain at most once and is never repeated
==========================================  ==================================================================

Reset lengths
-------------

================  ==================  ==========================================================================
reset             shortest assertion  end
================  ==================  ==========================================================================
``rst_n``         40 ns               ``s_axis_tready`` may rise 160 ``clk`` cycles after the release at the latest; ``COMPUTE_READY`` rises 2 to 5 ``hclk`` cycles after the release
``hresetn``       40 ns               the first transfer's address phase at the third rising edge of ``hclk`` after the release or later (section AHB-Lite)
================  ==================  ==========================================================================

The two resets can be asserted in any order and overlap in any way. Each one's outcome is as if it were alone.
