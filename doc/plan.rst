Acireale-ULC slice specification
================================

The slice ``ulc_slice`` is one of four uplink combiners of a 32T32R massive-MIMO radio unit. It takes eight antennas of 12-bit I/Q samples over a 100 MHz carrier (273 resource blocks, RB, of 12 subcarriers at 30 kHz spacing), weights them into four layers per subcarrier, and adds the result to the partial sum of the slice upstream. Before use, each antenna's weights are scaled by a reliability score from 0 to 16 sixteenths, which the slice derives per RB from clipped samples and from the RB's power against a smoothed reference. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros.

The port and register behaviour that a testbench checks is in the interface specification (doc/interface.rst). This document gives the architecture, the arithmetic, the timing rules and the derivations of the main sizes and margins.

Throughput
----------

A carrier of 273 RBs carries 3,276 subcarriers per symbol at 28,000 symbols per second, which is 91.73 M subcarriers/s. At 889 ps that is one subcarrier every 12.263 cycles.

One subcarrier needs 8 antennas x 4 layers = 32 complex multiply-accumulates (CMAC). A lane performs one CMAC per cycle and takes one subcarrier through all of them, so ``LANES`` lanes give one subcarrier every 32 / ``LANES`` cycles.

======  ===================  ============
LANES   cycles / subcarrier  M subcarrier/s
======  ===================  ============
3       10.67                105.5
4       8                    140.6
5       6.4                  175.8
======  ===================  ============

``LANES`` is a parameter of ``ulc_pkg`` (3 to 5, planned 4). It is set once from the first synthesis, to the value whose logic cells (buffers and ties aside) come nearest 50,000. The register file has one read port per lane.

The input needs two beats per subcarrier, so at one beat per cycle it runs four times faster than four lanes. The last beat of an RB is held (``s_axis_tready`` low) until the register file half that the RB will use is released. This bounds the RBs between the sample port and the lanes to three. Results of earlier RBs can still wait in the lanes' output registers and accumulators.

Units
-----

=================  =====================  ===========================================================
instance           module                 function
=================  =====================  ===========================================================
``u_in``           ``ulc_stream_in``      west input register, beat, subcarrier, RB and symbol counters, start and discard, ``s_axis_tready``
``u_sbuf[0..3]``   ``ulc_sample_buffer``  one ``fakeram_256x64`` per antenna pair, a ring of 256 subcarriers
``u_det``          ``ulc_detector``       eight antenna detectors, level, score lookup, reference update, map sweep
``u_map[0..1]``    ``ulc_ram_256x128``    map banks, antennas 0 to 3 and 4 to 7
``u_wbank[0..2]``  ``ulc_ram_256x128``    weight banks, one third of each weight row
``u_scaler``       ``ulc_scaler``         weight scaling by score, register file row writes, buffer swap
``u_rf``           ``ulc_regfile``        64 x 24-bit register file of standard cells, ``LANES`` read ports, one 384-bit row write port
``u_lane[i]``      ``ulc_lane``           one CMAC per cycle, four layer accumulators, round and saturate, output register
``u_seq``          ``ulc_sequencer``      RB tag queue, input throttle, register file half ownership, lane dispatch
``u_chain``        ``ulc_chain``          chain port registers, result ordering, head pacing, realignment, partial-sum add
``u_ahb``          ``ulc_ahb_slave``      AHB-Lite slave on ``hclk``
``u_bridge``       ``ulc_reg_bridge``     toggle request and acknowledge between ``hclk`` and ``clk``
``u_regs``         ``ulc_registers``      control, status, score table, weight staging, map read, on ``clk``
=================  =====================  ===========================================================

Clock gates (``ulc_clock_gate``, an ASAP7 ICG cell with its test enable on ``scan_en``), synchronizers (``ulc_sync``) and reset synchronizers (``ulc_reset_sync``) are wrappers. Every register bank that holds its value for more than a few cycles sits behind a clock gate. Synthesis keeps ``ulc_regfile`` and ``ulc_lane`` as modules, because the floorplan finds ``u_rf`` and ``u_lane*`` by name.

Data path
---------

Input stream
~~~~~~~~~~~~

Samples are two's complement. Beat 0 of a subcarrier carries antennas 0 to 3 and beat 1 antennas 4 to 7, antenna k of a beat in ``s_axis_tdata[24k+23:24k]`` with I in the low 12 bits. ``s_axis_tuser`` marks the first beat of a slot and ``s_axis_tlast`` the last beat of a symbol. A symbol has ``RB_COUNT`` RBs (1 to 273), so it carries ``RB_COUNT`` x 24 beats. Symbol boundaries come from that count. A ``s_axis_tlast`` on any other beat, or a missing one, sets ``ERRORS.FRAMING`` and changes nothing else. Discarded beats are not checked.

After reset and the map sweep, beats are accepted and discarded until ``CTRL.RUN`` is 1 and a beat with ``s_axis_tuser`` arrives. That beat starts subcarrier 0 of symbol 0 of a slot, and the slice is running (``STATUS.RUNNING``). This is the slice's start. A beat with ``s_axis_tuser`` that arrives while ``CTRL.RUN`` is 0 stops a running slice, and beats are discarded from that beat on. Work already accepted is completed. This start rule keeps a slice that was reset in mid-symbol from taking a fragment of a symbol as a new one. A beat with ``s_axis_tuser`` while the slice is running and ``CTRL.RUN`` is 1 starts a new slot at that beat, also inside a symbol. The unfinished RB is then dropped, and ``ERRORS.FRAMING`` is not set.

Every accepted beat is written to the sample buffers. Sample buffer k holds antennas 2k and 2k+1 of one subcarrier per word (48 bits, antenna 2k in bits 23 to 0), so beat 0 writes buffers 0 and 1 and beat 1 writes buffers 2 and 3. The word address is the subcarrier count modulo 256, so the ring holds 21 RBs, far more than the three RBs that the throttle lets in.

Detector
~~~~~~~~

For each antenna a and each RB the detector forms the power and the clip count over the RB's 12 subcarriers:

- P = sum of (I^2 + Q^2), 27 bits unsigned.
- C = number of subcarriers whose I or Q is -2048 or +2047, 0 to 12.

The level L is an unsigned 5.6 fixed-point log2 of P. For P = 0, L = 0. Otherwise e = floor(log2 P) (0 to 26) and the fraction f is the 6 bits that follow the leading one of P, padded with zeros on the right where e < 6. L = 64e + f.

The map bank holds a reference R for each antenna and RB, in the same 5.6 format, with a score field S beside it. A score field of 17 to 31 marks the reference invalid. The score of the RB is found from the table:

- clip bucket b_c = 0 for C = 0, 1 for C = 1, 2 for C = 2 or 3, 3 for C of 4 or more;
- difference d = L - R, with R taken as L when the reference is invalid (12-bit signed);
- difference bucket b_d = (d >>> 6) + 4, clamped to 0 to 7, so each bucket is one octave (3 dB) wide and bucket 4 holds 0 <= d < 64;
- score S = min(T[8 b_c + b_d], 16), where T is the ``SCORE_TABLE`` register array.

The reference is then updated. With K = ``CTRL.SMOOTH`` (0 to 4):

- invalid reference: R' = L;
- valid reference: R' = R + ((d + h) >>> K), where h = 2^(K-1) for K > 0 and 0 for K = 0.

R' lies between R and L, so it fits 11 bits. The rounding leaves a dead band of at most 2^(K-1) LSB, 8 LSB or 0.125 in log2 (0.38 dB) at K = 4. The map field is written back as {S, R'}, so it is valid from then on.

Map banks
~~~~~~~~~

Bank m (``u_map[m]``) holds antennas 4m to 4m+3. RB n lives in word n >> 1, in bits 64 (n & 1) + 16 a' + 15 down to 64 (n & 1) + 16 a' for local antenna a', as {S[4:0], R[10:0]}. A bank uses 137 of its 256 words. Because the macro has no write mask, the detector reads the whole word, replaces the RB's four fields and writes the word back.

The macros keep their contents through reset. After ``rst_n`` is released, and on ``COMMAND.SWEEP``, the detector writes the word 0xF800 repeated (S = 31, R = 0) into all 137 words of both banks, one word per cycle, while ``s_axis_tready`` is low. The sweep lasts 137 cycles, and ``s_axis_tready`` rises at most 160 cycles after the compute reset ends. A ``COMMAND.SWEEP`` during a sweep starts it again.

The scores do not return through the map. They travel to the scaler in the sequencer's RB tag queue, so a short symbol cannot overwrite a score before it is used. The map copy serves the host and the next symbol's reference.

Weight banks
~~~~~~~~~~~~

A bundle is 6 RBs (46 bundles, the last one partly used). For each bundle there are two weight rows, half 0 for antennas 0 to 3 and half 1 for antennas 4 to 7, in each of two buffers. The row address is {buffer, bundle[5:0], half}. A row is 384 bits, 16 weights of 24 bits, and weight i = 4 a' + l (local antenna a', layer l) sits in row bits 24i+23 down to 24i with I in the low 12 bits. Bank j holds row bits 128j+127 down to 128j.

The host writes a row through the 384-bit staging register of ``u_regs`` into the idle buffer. The scaler has priority over host accesses to the weight banks.

Scaler
~~~~~~

For each RB the scaler takes the eight scores from the queue, reads the two weight rows of the RB's bundle (two cycles, both halves in all three banks), computes for each weight component w and score S of its antenna::

    w' = sign(w S) x floor((|w S| + 8) / 16),

which is w S / 16 rounded half away from zero (its magnitude is at most 2048, so it fits 12 bits), and writes the two 384-bit rows into the register file half that the RB owns.

The register file half toggles with every RB that the scaler writes, and travels with the RB to the lanes, so consecutive RBs never share a half.

Buffer swap
~~~~~~~~~~~

``STATUS.ACTIVE`` names the buffer that the scaler reads. ``COMMAND.SWAP`` arms a swap. The scaler flips the active buffer when it takes the first RB of a slot while a swap is armed, and clears the arm. Every RB is scaled entirely with one buffer. While a swap is armed neither buffer is idle (``STATUS.IDLE_VALID`` is 0) and the host's weight row writes are refused with an ERROR response, so a load cannot be split across a slot start. A swap armed before the last beat of a slot's first RB is accepted takes effect at that slot.

Register file and lanes
~~~~~~~~~~~~~~~~~~~~~~~

The register file has 64 entries of 24 bits in two halves of 32. Entry 32 h + 4 a + l holds the scaled weight of antenna a for layer l in half h. A row write fills 16 entries (one half of the antennas), so an RB is written in two cycles. Each lane has its own 64-to-1 read port with a registered address.

Subcarriers are dispatched in order, subcarrier k of the run to lane k mod ``LANES``. At dispatch the eight samples are read from the four sample buffers. The lane then performs 32 CMACs, antenna outer and layer inner, reading one weight per cycle, and accumulates per layer::

    A_I[l] = sum over a of (x_I[a] w_I[a,l] - x_Q[a] w_Q[a,l])
    A_Q[l] = sum over a of (x_I[a] w_Q[a,l] + x_Q[a] w_I[a,l])

in 28-bit accumulators, which cannot overflow (their magnitude stays below 2^26). The lane is pipelined as weight read, partial products, final add and complex combine, and accumulation.

Each layer result is shifted right by ``CTRL.SHIFT`` (0 to 15) with rounding half up and saturated to 24 bits::

    y = sat24((A + h) >>> SHIFT), h = 2^(SHIFT-1) for SHIFT > 0 and 0 otherwise.

The lane takes ``SHIFT`` when it seeds the accumulators with h at the subcarrier's first CMAC, and keeps that value with the subcarrier for its shift, so every result is rounded and shifted with one value.

A lane has an output register apart from its accumulators, so it can finish one more subcarrier while its last result waits for the chain. A lane takes no new subcarrier only while both are full.

Detector-to-weight loop
~~~~~~~~~~~~~~~~~~~~~~~

From the cycle in which the last beat of an RB is accepted to the cycle in which its second scaled row is in the register file takes at most 20 cycles. Every step has a fixed latency, so the worst case is the only case:

============================================================  ======
step                                                          cycles
============================================================  ======
input register                                                1
power, clip count, level, buckets, score, reference update    7
score queue                                                   1
two weight row reads, scaling in two stages, two row writes   8
margin                                                        3
total                                                         20
============================================================  ======

The scaler is idle when an RB's scores arrive, because RBs are at least 24 beats apart and the scaler is busy for 8 cycles. Host accesses to the weight banks wait for the scaler's idle phases and never delay it.

The bound holds in every traffic pattern because the RB's half is free before its last beat is accepted. An assertion in ``ulc_sequencer`` checks it. Seen at the ports, with idle lanes, head mode and zero pacing (``HEAD_DELAY`` and ``HEAD_PERIOD`` 0), the first subcarrier of an RB leaves ``psum_out`` at most 72 cycles after the RB's last beat was accepted: 20 for the loop, up to 45 from dispatch to the lane's output register, and up to 7 through the chain.

Partial-sum chain
-----------------

Chain data is ``psum_*_data[48l+23:48l]`` = I and ``[48l+47:48l+24]`` = Q of layer l. A beat carries ``psum_*_first`` on subcarrier 0 of a symbol and ``psum_*_symbol``, the symbol index. The symbol index is 0 at the beat with ``s_axis_tuser`` that starts a slot and counts symbols modulo 16 after it. The chain has no ready signal.

Head
~~~~

A slice with ``CTRL.HEAD`` set ignores ``psum_in_*`` and sends its own results. Subcarrier k of a symbol leaves in the first cycle, no earlier than c0 + ``HEAD_DELAY`` + floor(k x ``HEAD_PERIOD`` / 256), in which its result is ready, where c0 is the cycle in which the symbol's first beat was accepted. ``HEAD_PERIOD`` is an 8.8 fixed-point number of cycles. A late result delays the ones after it and is never skipped, so downstream slices keep their margin for the whole symbol. A result that leaves later than its scheduled cycle sets ``ERRORS.LATE``, which reports the event and nothing more. Beats of a late head can be any number of cycles apart, and a downstream slice pairs them as long as its wait bound covers the delay (section Downstream).

For the carrier, ``HEAD_PERIOD`` is set just below the real interval of 12.263 cycles, to 3,139 / 256 = 12.262 cycles. The schedule then runs ahead of the samples by at most 3,276 x 0.0013 = 4.4 cycles per symbol, and the pacing restarts at every symbol.

Downstream
~~~~~~~~~~

A slice without ``CTRL.HEAD`` adds local results to the chain. A beat on ``psum_in`` in cycle c leaves on ``psum_out`` in cycle c + 4, always. Local results wait in subcarrier order, each from the cycle after it enters its lane's output register. A beat is paired with the oldest waiting result that is not stale (below) when both have the same symbol index and the same first flag and the beat's chain symbol is not lost. The beat then leaves as sat24(``psum_in`` + y) per component. Otherwise it leaves unchanged and sets ``ERRORS.NO_LOCAL`` when no result waits, or ``ERRORS.REALIGN`` when one does.

A chain symbol starts at a beat with the first flag or with a symbol index other than the previous beat's, counted from the slice's latest start. Its beats pair only from its first beat on and in order, so a beat is never summed with another subcarrier's result, except a cut mark that a slice takes for a first beat (below). A chain symbol that starts at a beat without the first flag is lost at that beat. The symbol is also lost when one of its beats leaves unpaired or when the wait bound discards one of its results. A pause between beats loses nothing, however long, so a late head costs nothing below while each result's wait stays within the wait bound (below). The rest of a lost symbol's beats leave unchanged and its results are discarded, which costs a symbol whose last beat has passed nothing.

A slice that is reset loses the beats that reach it while its synchronized reset is asserted, and those in its pipeline. The slices below cannot tell that gap from a late head, so the reset slice marks it. The first beat that it receives after the reset, unless that beat has the first flag, leaves with the first flag set and with the symbol index less one (modulo 16), and the beats after it leave unchanged. A slice below that knows the latest chain symbol takes a first beat whose index equals that symbol's or lies 8 to 15 behind it (modulo 16) as a cut mark, since a symbol's first beat always carries a newer index while slots carry at least 10 symbols. The mark pairs with no result, and the symbol after its index is lost at once, so every slice below loses the rest of the cut symbol as the mark passes. A slice below holds the cut symbol's results from the reset until the mark passes, because until then the gap looks like a late head, and its lanes and input wait meanwhile. Its samples can therefore fall behind, and it then loses every symbol that reaches it before it has caught up, as a slice whose samples fall behind does (below). Three lanes work 15% faster than the carrier's subcarrier rate, so they need about seven times the held time to catch up. When the reset ends just before a symbol's first beat, nothing is marked, and the slices below hold the cut symbol's results until that first beat, with the same cost. The mark is told apart from a symbol's first beat when symbols last longer than the wait bound, since every result of the symbol whose index the mark carries has then left, and a slice that knows no chain symbol (after its start, or after the wait bound) pairs it as a first beat only if such a result still waits. At the end of the chain, a first beat that is not followed by a beat of the same symbol index without the first flag is a cut mark, and it and the beats after it up to the next first beat carry no valid sum. The reset slice adds nothing to the sums after that until it is set up again and a slot has started.

Stale results are discarded and set ``ERRORS.REALIGN``:

- results of a symbol older than the latest chain beat's, where symbols are compared modulo 16 and a difference of 8 to 15 counts as older;
- results of a lost symbol;
- results of work accepted before the slice's latest start, and results that wait while ``CTRL.HEAD`` has changed since that start.

Stale results that lie ahead of a beat's partner in the queue are discarded in the cycle in which the beat pairs, so a beat of a new symbol pairs with its own result although results of the symbol before are still queued. When its own result is not waiting, the beat leaves unpaired and its symbol is lost. Without a beat, stale results leave as soon as they head the queue. The comparison of symbols holds while slots carry at least 10 symbols (the carrier's slots carry 14), because the index returns to 0 at every slot start.

Results of a newer symbol wait, but the oldest result waits at most ``HEAD_DELAY`` cycles, which in a downstream slice is this wait bound. It must be at least the head's ``HEAD_DELAY`` plus the largest lead of the slice's first beat of a symbol over the head's, where a pause of the head's samples counts as lead for the symbols after it. A result that has waited that long is discarded with ``ERRORS.REALIGN``, the latest chain symbol is forgotten until the next beat, so that a chain that resumes at a slot start does not make that slot's results look older, and every later result is discarded as it arrives until a result that starts a slot (subcarrier 0 of symbol 0) reaches the head of the queue and waits in its turn, or a beat with the first flag arrives, whose symbol is then lost as well. A slice whose chain stops therefore keeps its input moving, and it pairs again from the first slot start after the chain resumes, which a head does after its own reset. Results of the same symbol index in two slots are told apart by this bound alone, so a slot must last longer than ``HEAD_DELAY`` and the inputs of the slices must lie within a slot less ``HEAD_DELAY`` of each other.

A slice whose samples fall behind loses the rest of the current symbol, and its output is exact again from the first symbol start at which its samples are back within the start delay's margin and its lanes are idle. The margin assumes the latency with idle lanes, so a symbol that starts within it while the lanes still work off input that arrived late in a burst can be lost as well.

A downstream slice that is stopped completes the work that it accepted before the stop, pairing those results by the rules above, and forwards every other beat unchanged with ``ERRORS.NO_LOCAL``. Results that no beat has met by the slice's next start are discarded. While ``rst_n`` is asserted, ``psum_out_valid`` is low and beats are lost. The reset clears ``CTRL`` and the score table, so the slice then forwards every beat after its cut mark unchanged and adds nothing to the chain until software has set it up again and a slot has started (section Resets).

Saturation flag
~~~~~~~~~~~~~~~

``ERRORS.SATURATED`` tells software that a result reached full scale. It reads the value that leaves, so a sum that is exactly at full scale sets it as well, and a clip of a lane result that the chain's addition brings back inside the range does not. A beat that is valid on ``psum_out`` in ``clk`` cycle c, with any of its eight 24-bit components at 0x7FFFFF or 0x800000, sets the bit from cycle c + 1. Every beat that leaves counts, so a downstream slice also reports a full-scale sum that it forwards unchanged. The flag is taken from the sum register, which holds the beat in the cycle before it is loaded into the north port register, and is registered beside that port register in ``u_chain`` as ``saturated_error``, so the port register's outputs get no new load. It is qualified by the sum register's valid bit, so the value that ``psum_out_data`` holds between beats never sets the bit. As for the other bits, a set wins over a clear in the same cycle, ``IRQ_ENABLE`` bit 4 enables it onto ``irq``, and ``rst_n`` clears both bits.

Integration rule for the start delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A local result must be ready when the chain beat arrives. For subcarrier 0 of a symbol at a downstream slice j positions after the head, the beat arrives at c0 + ``HEAD_DELAY`` + 4(j - 1) cycles, counted from the head's first beat, and the local result is ready at most s + 147 + 72 cycles after c0, where s is the lag of slice j's first beat behind the head's, 147 cycles is the first RB at the carrier rate and 72 the latency above. Later subcarriers keep this margin less the schedule's drift ahead of the samples, at most 5 cycles over a symbol. ``HEAD_DELAY`` must therefore be at least s_max + 224 - 4(j - 1) cycles, and the start value of 300 cycles allows 76 cycles of input skew.

Clocks, resets and modes
------------------------

==========  ==========  ==========  ========
clock       port        functional  shift
==========  ==========  ==========  ========
``clk``     ``clk``     889 ps      10 ns
``hclk``    ``hclk``    2.0 ns      10 ns
==========  ==========  ==========  ========

The clocks are asynchronous. Every crossing goes through ``u_bridge`` (toggle request and acknowledge through two-flop synchronizers, with address and data held stable), the interrupt level synchronizer or a reset synchronizer. Crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period, with ``set_false_path -hold``.

Resets
~~~~~~

``rst_n`` resets the compute domain and ``hresetn`` the fabric domain. Each is asserted asynchronously and released through a two-flop reset synchronizer. The logic behind uses the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. Each reset also reaches the other domain through a synchronizer that follows both its edges.

A reset must be asserted for at least 40 ns (20 ``hclk`` cycles, 45 ``clk`` cycles). That covers the two-stage synchronizers of both domains, the bridge's request and acknowledge round trip and the compute pipeline, which clears in one cycle of its synchronized reset.

``rst_n`` alone clears every compute register, including the control registers and the score table, and the compute half of the bridge. ``s_axis_tready`` is low from the first ``clk`` edge of the reset until the sweep has finished, and ``psum_out_valid`` is low while the synchronized reset is asserted. The map sweep then runs, and the slice waits for ``CTRL.RUN`` and a slot start. In the fabric domain, a pending compute-register transfer ends with a two-cycle ERROR response (or with OKAY and valid data when the access had already completed in the compute domain, which is the case for a reset in its last two wait states), and every compute-register access that starts while the compute domain is seen in reset (``FABRIC_STATUS.COMPUTE_READY`` low) gets ERROR. ``COMPUTE_READY`` rises 2 to 5 ``hclk`` cycles after ``rst_n`` is released. A write that was pending when the reset came may or may not have taken effect before it, and is cleared by the reset either way.

``hresetn`` alone clears the AHB slave and the fabric half of the bridge. The AHB outputs hold their reset values (``hreadyout`` 1, ``hresp`` 0, ``hrdata`` 0, ``irq`` 0) while it is asserted, and the data path runs on. A compute-register access in flight completes in the compute domain at most once, and is never repeated. The fabric logic leaves reset on the second rising edge of ``hclk`` after ``hresetn`` rises, and the first transfer may follow as the interface specification's AHB-Lite section gives. An AHB master meets that rule when the fabric releases ``hresetn`` synchronously and holds its masters idle for two cycles.

Both toggles of the bridge are cleared by either reset. Each domain masks its edge detection from the start of either reset until the other domain's toggle is known to be clear, so neither a false completion nor a repeated request can arise from a reset.

Modes
~~~~~

=========  ===========  =============  ===============================
mode       ``scan_en``  ``test_mode``  clocks
=========  ===========  =============  ===============================
``func``   0            0              ``clk`` 889 ps, ``hclk`` 2 ns
``shift``  1            1              both 10 ns
=========  ===========  =============  ===============================

``test_mode`` bypasses the reset synchronizers so that scan controls the resets. There are 8 scan chains of SDFH flops. Chains 0 to 6 hold the ``clk`` flops in equal lengths and chain 7 the ``hclk`` flops alone, so no chain mixes clocks and none needs a lockup latch. The chains are stitched by location after placement, and the ``clk`` chains again by clock group once the tree stage has cloned the clock gates, so that a chain moves to another leaf's clock only between groups. A scan input fed from another leaf needs a hold buffer wherever the skew between the two leaves exceeds the clock-to-output time, and stitched by location alone three of every four scan inputs were fed that way (run 12). The reset synchronizer flops are left out of the chains. Each ``scan_out`` bit is gated by ``scan_en``, so it is 0 in ``func``.

Timing budgets
--------------

==========================  ===============  ==================================
path                        outside          inside
==========================  ===============  ==================================
sample stream in and out    356 ps (40%)     533 ps less setup and uncertainty
``psum_in`` to its flop     578 ps (65%)     311 ps, so flops at the pins
flop to ``psum_out``        578 ps (65%)     311 ps, so flops at the pins
AHB-Lite in and out         1.0 ns           1.0 ns
every port in ``shift``     4 ns (40%)       6 ns
==========================  ===============  ==================================

Port budgets count from the mean clock arrival at the registers. Setup is signed off at SS (0.63 V, 100 C) and hold at every corner, with 27 ps setup and 8 ps hold uncertainty and 5% OCV on cells and nets. The SRAM macros have a typical view only, so they carry 10%, and figures that rest on them are estimates. Port drivers are ``BUFx4_ASAP7_75t_L`` and loads 10 fF.

The read-port paths (register file flops through the read muxes to the lane weight registers) are one cycle from a registered address and are reported separately, with their worst slack at SS and FF.

Floorplan
---------

Utilization is (standard-cell area + macro area) / core area and starts at 52%. The macros take 4 x 702 + 5 x 1,404 = 9,831 um2. With 6,000 to 7,500 um2 of cells the core is 30,000 to 33,000 um2, about 220 x 140 um at 1.6 to 1, and it is fixed at RTL freeze from the synthesized area.

::

   north: psum_out pins and port flops
   +-------------------------------------------------------------------------+
   |    | SB0  SB2 |      |      |     |      | lanes |     |        |     |     |      |
   | in | SB1  SB3 | read | MAP0 | det | MAP1 |  RF   | WB0 | scaler | WB1 | WB2 | regs |
   |    | R0   MY  |      |  MY  |     |  R0  | lanes |  MY |        |  R0 |  MY | ahb  |
   +-------------------------------------------------------------------------+
   south: psum_in pins and port flops

The macros stand in one horizontal band through the middle of the core, 84.3 um tall, in R0 (pins west) or MY (pins east) only, so their M4 pins stay on a vertical edge facing the logic that uses them. The sample buffer columns stand back to back between the input register and the sample read logic, MAP0 and MAP1 face each other across the detector, WB0 and WB1 face each other across the scaler, and WB2 faces the register block that loads it. The two sample buffers of a column stand 0.288 um apart (six M4 tracks), because the upper one's lowest pin lies 48 nm above its edge and needs 72 nm to the lower one's M4 obstruction. Buses that pass a column cross it on M5 to M7 above the macros' M1 to M4 obstructions. Channels of at least 8 um leave room for the hold buffers that the SRAM inputs need at FF, and the macros sit at least 20 um from the north and south edges. The register file is one exclusive region in the middle of the core, with the lanes in regions that abut it on its north and south sides, and the chain pins are spread over the lanes' x range. Every chain cell but the south port register is fenced into the 8.1 um band between the north lane region and the north edge, at about 46% of its area, since the pairing select with its fanout of 192, the local results and the adders must meet beside the north port register in one cycle, while a beat has a whole cycle to cross from the south port register. Left free, the placer once split that stage between the two edges and left the select path 139 ps short at placement (run 29). The chain port registers stand in the three rows next to their pins, which is as deep as a flop and its padding need at the pin pitch of 0.672 um, and are held there through global placement, and the north port buffers join the band. Within the fenced band the placer had drawn the north port register up to 75 um along the edge towards the middle stage and pushed its port buffers out of the band, and the timing views then missed the flat block by up to 28 ps on those ports (run 29). The ``clk`` tree is balanced from the core centre, so the port flops at the north, south and west edges lie near the mean arrival.

Signals route on M1 to M7. SLVT cells are at most 28% of the cell count, LVT is the main flavour, and flops and clock buffers are LVT, except the port clock delay buffers that the Vt swap stage takes to SLVT where their port register misses hold at FF.

Power grid
----------

=====  =========  ==========  =================================================
layer  width      pitch       use
=====  =========  ==========  =================================================
M1/M2  0.018 um   0.54 um     rails on every row
M5     0.12 um    5.4 um      vertical straps, and 2.16 um over the SRAMs
M6     0.288 um   10.8 um     horizontal straps
M7     0.544 um   5.4 um      vertical straps
M8     1.6 um     20 um       horizontal mesh, one strap of each net per pitch
M9     1.6 um     20 um       vertical mesh and the block's supply pins
=====  =========  ==========  =================================================

The SRAM supply pins are M4 stripes, joined to the core grid's M6 by M5 straps over each macro. Static IR drop is at most 3% per rail, counting 3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram_256x128``.

The supply enters the block from the chip's bumps, which lie on a 40 um lattice for each net, offset by half a pitch between VDD and VSS, and are about 16 um wide. Each bump meets the M9 straps of its net along the whole width of its pad, so its feed is modelled by points one strap width apart on every M9 strap under the pad (10 points a bump, 240 on VDD and 180 on VSS). The grid stage writes them, and sign-off reads them as the power sources. A single point a bump forced each bump's current of about 5 mA through one square of the thin M9 (0.4 ohm a square) and put 25 of the 31.6 mV of the worst VDD drop into the M9 straps (run 08). With the pad feed, the M5 and M6 straps went from 2.7 um to their pitches above, which frees about 134,000 um of M6 track and 50,000 um of M5 track. M5 stays the denser, because below M8 the rails and the M2 to M5 via stacks carry most of the remaining drop.

==========================================  =========  =========
grid on run 08's placement, sign-off's ir   VDD        VSS
==========================================  =========  =========
single point a bump, M5 and M6 at 2.7 um    4.51%      4.52%
pad feed, M5 at 5.4 um and M6 at 10.8 um    1.34%      1.63%
==========================================  =========  =========

Clock tree
----------

The ``clk`` tree is an H-tree of LVT buffers (``BUFx4`` to ``BUFx12``) from the core centre, estimated on M5. Its upper nets are routed on M4 to M7, while the global router routes the leaf nets like signal nets, mostly on M2 and M3. The flow infers one clock gate per enable, and each gate is split into clones of at most 16 flops within 30 um (half perimeter), placed at their flops' centre, which are the tree's leaves. Clones split by count alone spanned up to 158 um and gave 111 ps of clock slew at TT against 60 ps (run 08). The SRAM clock pins are taken off the tree while it is built. Each SRAM then gets a ``BUFx8`` of its own, placed beside the driver of the net that feeds the nearest ungated leaf and driving the SRAM pin over a wire of its own, so the SRAMs are clocked at the flops' depth. With the buffer at the SRAM pin instead, at the far end of an 80 um trunk net, its input slew was 169 ps at FF and the weight banks were clocked about 100 ps after the flops that feed them, which cost 212 hold misses on SRAM inputs (run 09). A leaf buffer or clone that the tree builder leaves outside the fences, with most of its registers inside one fence, is moved to the centre of those registers and joins that fence (130 cells in run 30). One leaf left in the notch between the two boxes of the north lane region, 15 um from its registers, gave 90.5 ps of clock slew at TT on its M2 and M3 wires (run 29). The tree builder's dummy loads are not used. In run 17 they were 307 inverters and buffers on the leaf nets, whose only purpose was to even out the leaves' load.

Port budgets count from the mean arrival at the port registers, which must all lie within 5% of the period (44.45 ps) of that mean. Registers behind a gate clone arrive about 35 ps after those on a plain leaf, so after the tree the port registers of ``clk`` (538) are grouped by their clock driver, and each group that arrives more than 10 ps before the 90th percentile of the group arrivals gets a clock buffer in front of it (in front of the clone, where every sink of the clone is a port register), one buffer a round for up to five rounds (79 buffers in run 20).

The placement estimate of the tree is not close enough for that bar: groups that it had put 50 to 80 ps early came out late on the SPEF of run 09. The repair stage on the routed block therefore balances the port registers again on the SPEF, against their mean and within 30 ps of it, which keeps 14 ps of the bar. Left to the repair stage alone, the balancing changed 1,155 nets of the routed block and sent it to a new route (run 19). A group that is late loses its balancing buffer, or, where it has none, the clock pin of its clone (or of up to four registers on a plain leaf) moves to the net that feeds its leaf. A group that is early gets a buffer. This is repeated for up to five rounds before the timing repair, and the changed clock nets are routed again with the repaired nets.

Parasitic estimates
-------------------

The stages before routing repair what their estimates show, so the estimates are fitted to the extracted parasitics of a routed block. On run 08 (64,581 routed nets) the placement estimate gave 0.85 of the extracted capacitance and 0.78 of the resistance, short mostly in length, since routes detour where placement trees run straight. The global route matched the capacitance over all nets (1.00) but was about 6% low on the long nets that set the slack, and the platform's capacitance per um was low on M3 to M7.

=========  ====================  ====================
layer      platform C (fF/um)    fitted C (fF/um)
=========  ====================  ====================
M2         0.185                 0.180
M3         0.154                 0.175
M4         0.189                 0.205
M5         0.172                 0.182
M6         0.176                 0.186
M7         0.147                 0.177
=========  ====================  ====================

The flow therefore uses the fitted capacitance per layer with the platform's resistance for global routes, and a placement wire of 0.204 fF/um and 41.4 ohm/um, the platform's values divided by the placement ratios. On run 08's netlist these read -99.5 ps at placement and -60.2 ps on a global route, against -109.0 ps on the SPEF. Repair after global routing keeps a setup margin of 50 ps and a slew margin of 20% for the rest of the gap, since the global route gave 84% of the extracted slew on nets of 31 loads or more. Every stage repairs to a fanout of 30, because the worst slews at sign-off (run 08) were on lane nets of 53 to 59 loads, whose placement estimate gave 55% of the extracted slew. scripts/correlate.tcl makes the comparison on a routed database.

Hold is repaired on the global routes only, where its estimate is close to the routed block. On run 17, endpoints with less than 10 ps of hold at FF on the global routes lost at most 7.5 ps on the routed block's SPEF at the 1st percentile, while the repair after the tree, on the placement estimate of the tree's wires, had added 3,361 hold buffers. After the setup repair of the global-route stage the global routes' parasitics are written out as SPEF and read back in a session of their own, and hold is repaired on them with a margin of 15 ps, with the cells that existed before locked while the hold buffers are legalized. With 10 ps, hold went from +0.2 ps after the stage to -7.5 ps on the routed block (run 19). After the new global route and its setup repair, hold is repaired once more to the same margin on those routes. Both repairs may use the kit's hold buffers ``HB1xp67`` to ``HB4xp67``, which the platform otherwise keeps from use: on run 17's placement the same 1,477 endpoints took 1,392 of them against 2,839 ``BUFx2`` (run 19). Repair directly on the global routes had not ended its first pass after 20 minutes with the tree of run 06, and a margin of 15 ps on that tree took 3,973 hold buffers and crowded the detailed router (run 10). The repair stage on the routed block takes what is left, on the SPEF, with a margin of 15 ps.

A routed block that misses setup at SS by no more than the Vt swap stage's margin of 20 ps and meets hold at FF with 2 ps to spare, whose slew and port registers need no change, keeps every wire as routed, and the Vt swap stage takes its setup. Run 27's routed block missed setup by 16.5 ps on chain inputs alone, each behind two hold buffers, and its full repair stopped with a segfault in the resizer's buffer removal, a fault of the tool. The Vt swap stage after it changes no wire, and sign-off read hold 0.9 ps above the repair stage's SPEF at FF (run 17). The stage repairs slew with a margin of 5%, because the flow's extraction of a routed block gives the same slews as sign-off's to 0.001 ps (run 21). With 20%, four nets between 256 and 304 ps sent run 20's routed block through the full repair and a new route, on whose wires 12 pins went over the limit. Once a full repair has changed the block, slew is repaired again with the global-route margin of 20% before the new route, since every signal net then gets new wires.

After its repair the stage gives the block a fresh global route and routes every signal net again on it, while the clock nets that the repair did not touch keep their wires. Routing only the changed nets, with the wires of the others kept, stalled at 4,039 markers on run 10's routed block (run 11), and on run 12's it stopped four times in a row on pins of unchanged flops that had no access point (run 13). It stopped on the first of those pins again after a fresh pin access analysis had given every pin an access point (run 18), so the stops come from inside the router's windows. A full route of every net, the tree included, moved the register clocks by -13 to +2 ps at SS (5th to 95th percentile) and cost 26 ps of setup slack and 16 ps of hold slack against the SPEF that the repair had seen (run 13). The stage therefore repairs setup to a margin of 30 ps and hold to 15 ps, and keeps the tree's wires. A net counts as changed where a cell on it is new, moved or resized, or where its set of pins changed, and ``ULC_ECO_ROUTE = changed`` routes only those. After three stops on a pin without access point, after any other stop of the router, and where markers are left while some wires are kept, every net is routed again once. The stages that lock the existing cells around a legalization free only the cells that they locked, because the floorplan keeps the tap cells locked from the start, and taps freed with the rest were moved (run 11).

The new route still gives some nets other wires than the repair saw, and run 30's block came out of it with five pins on two nets up to 355 ps of slew at SS. A slew repair stage (flow/slew_repair.tcl) therefore follows on the SPEF of the repaired block, with a margin of 5%. It locks every unchanged cell through legalization and routes only the nets that it changed, where the detailed router moves other wires only as far as it needs their tracks, with the same retry on a pin without access point, and it fails rather than routing every net again. On run 30's block it buffered 8 nets and routed its 16 changed nets clean in 14 minutes.

Even with the tree's wires kept, the new route of the signal nets moved single paths by up to 40 ps of setup (run 14), where a long net of a weak driver took another way. The setup paths below a margin of 20 ps on the routed block are therefore taken by a stage of Vt swaps alone (flow/vt_swap.tcl), on the SPEF of the slew repair stage's block. An LVT cell and its SLVT twin share footprint and pin shapes, so the placement is not touched. Flops keep LVT. A hold buffer on such a path takes its SLVT twin where every path through it keeps 30 ps of hold at FF, which serves the chain inputs, whose two ``HB4xp67`` each held 48 ps of hold and limited setup to +10.9 ps at sign-off (run 21). The resizer then swaps the other cells, with the hold buffers kept out of its reach, since it counts them among the Vt twins of the plain buffers. The stage also gives SLVT drivers to the signal nets that lie over 98% of the slew limit at SS, since the repair stage's new route follows its slew repair and left 29 pins over the limit on run 29's block, and it takes to SLVT the port clock delay buffers in front of a port register that keeps less than 2 ps of hold at FF. In the session that chooses the swaps, the global router's callback drops the wires of the nets on a swapped cell, and routing them again stopped with DRT-1231 (run 19), so the swaps are applied with swapMaster in a second session on a fresh read of the database, which keeps every wire.

Hand-off views
--------------

The LEF, the Liberty views at SS and FF, the netlist, the SPEF per corner, the SDC per mode, the GDS and the chain pin order are written from the final database, each corner in a session of its own. The Liberty views are written from an SDC without ``set_driving_cell``, so that their arcs do not carry the port driver. The abstract check holds every arc of the Liberty views to the flat block, timed on its own SPEF under the same bare constraints, within 5 ps. That is 0.6% of the period and a fifth of the 25 ps that the clock port's driving cell adds to every arc, so a view written with the driver fails. Size, origin and pin rectangles must match the database exactly, and the LEF's obstructions must cover every routed shape on M1 to M8. Each corner has a late view for setup and an early view for hold. write_timing_model writes the late clock-to-output arcs only, so the early view keeps the tool's input checks and clock paths and takes the shortest path from the clock edge to each output, timed at every load of the table. The abstract check judges the early arcs as well.

Measured results
----------------

The register file placement and the read-port slack are read by ``make measure`` from the final database of release 1.4 (run 30) with its SPEF. The register file is read from the placed cells of ``u_rf`` and the region boundaries, and the read-port paths are timed from the register file flops and the lanes' registered read addresses to the 72 lane weight register pins, with propagated clocks.

======================================  ==========================================================
result                                  run 30
======================================  ==========================================================
register file cells                     5,713 standard cells, no macro
register file region                    every cell inside the region, both lane regions abut it
read ports, worst setup slack           309.7 ps at SS, 554.4 ps at FF
read ports, worst hold slack            85.9 ps at SS, 36.9 ps at FF
======================================  ==========================================================

Size estimate
-------------

==============================================================  ======
unit                                                            cells
==============================================================  ======
lanes (4)                                                       18,000
register file                                                   6,500
scaler                                                          5,000
detectors                                                       6,500
chain, sequencer, stream input, bridge, registers               8,000
total before scan and repair                                    44,000
hold and repair buffers, after synthesis                        7,500
==============================================================  ======
