Design review
=============

The slice plan was reviewed against the requirements alone, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. A second review of the same kind followed. Every finding below was shown with a failing case, and the plan was changed before the RTL was written. The last column names the testbench run (``+test=NAME``) or the flow run that covers the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Input at one beat per cycle with 4 lanes: RB 2's rows land about 94 cycles after its last beat, because RB 0 still reads its half, and the gap grows by 72 cycles per RB.
     - high
     - The last beat of an RB is held until the register file half it will use is released.
     - ``workload``, ``latency``, loop assertion in the sequencer
   * - DR-2
     - 10 RBs (or 1) per symbol with the input ahead: RB 4 of the next symbol overwrites RB 4's score in the map before the scaler reads it.
     - medium
     - Scores travel to the scaler in the RB tag queue, and the throttle keeps at most three RBs in flight.
     - ``short``
   * - DR-3
     - A downstream slice fills its output registers after a long hold. The next partial sum arrives 5 cycles before its local result, and every later beat is added to the wrong subcarrier.
     - high
     - Each lane has an output register apart from its accumulators.
     - ``chain``
   * - DR-4
     - At the carrier rate a head gains 51 cycles per RB on its input, so a 500-cycle start delay is used up after about 10 RBs.
     - high
     - The head sends subcarrier k no earlier than D + k P after the symbol start, stalling and never skipping.
     - ``chain``
   * - DR-5
     - After one slice of a chain is reset mid-symbol, the slices add different subcarriers until every slice is reset.
     - high
     - Realignment at every symbol start on the first flags and the symbol index, with sticky status bits.
     - ``realign``
   * - DR-6
     - A slot marker arrives while RBs of the old slot are unscaled. Flipping at the marker scales them with the new weights, and flipping later scales the new slot with old ones.
     - high
     - RB tags carry the slot start to the scaler, which flips when it takes the slot's first RB. Status shows the active buffer.
     - ``swap``
   * - DR-7
     - The map macros keep random contents through reset, so RB 0 reads a random reference and runs from different start states disagree for many symbols.
     - high
     - A sweep writes the invalid code into all 137 words after reset and on command, while the stream is held.
     - ``reset``, gate-level runs from random starts
   * - DR-8
     - A compute-register read pending when ``rst_n`` is asserted ends OKAY with stale data, or never ends.
     - high
     - The AHB state is cleared by ``hresetn`` alone, a pending compute transfer ends with ERROR, and completion is detected on an acknowledge edge.
     - ``reset``
   * - DR-9
     - With K = 6 and a steady level 58 LSB above the reference, the update is 0 for ever (a 3 dB dead band).
     - medium
     - K is limited to 0 to 4 and the update is rounded to nearest, a band of at most 8 LSB.
     - ``short``
   * - DR-10
     - Register file half by RB parity: RB 272 and the next RB 0 are both even, and 1-RB symbols always use half 0 (3 lanes then give 84 M/s).
     - low
     - The half toggles with every RB written and travels with the RB.
     - ``short``
   * - DR-11
     - With 8 um channels no R0/MY choice lets three weight banks side by side each face their logic.
     - medium
     - Columns alternate with their logic: sample buffers back to back, MAP0 and MAP1 across the detector, WB0 and WB1 across the scaler, WB2 facing the registers.
     - floorplan check
   * - DR-12
     - Four lanes at 44,000 cells plus a fifth at 5,700 gives 49,700, so the size rule picks five, and repair then adds about 7,500 cells.
     - medium
     - ``LANES`` follows the synthesized logic cells, buffers and ties aside, and repair is planned as area on top.
     - trial synthesis record
   * - DR-13
     - Both halves of a bundle are two words of the same single-port banks, so the weight reads take two cycles.
     - low
     - Two read cycles in the loop budget, and scaler priority over host writes.
     - loop assertion, ``swap``
   * - DR-14
     - About 150 ``hclk`` flops cannot balance eight chains with chain 7 on ``hclk`` alone.
     - low
     - Seven balanced ``clk`` chains and one short ``hclk`` chain.
     - scan shift simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - The carrier gives a subcarrier every 12.263 cycles. A whole-cycle period of 12 gains 866 cycles per symbol, so a slice 50 cycles behind the head has no margin by subcarrier 170, and 13 cycles does not fit a symbol.
     - high
     - ``HEAD_PERIOD`` is 8.8 fixed point, set to 12.262 cycles. The drift over a symbol is under 5 cycles and is part of the start-delay rule.
     - ``chain``
   * - RV-2
     - A downstream slice misses one chain first, so its local first of symbol n waits and pairs with the chain's first of symbol n+1. Every later symbol is off by one with matching flags.
     - high
     - The chain carries a symbol index. A symbol whose beat left unpaired is discarded locally, and so are older local symbols.
     - ``realign``
   * - RV-3
     - ``rst_n`` pulsed in mid-symbol: the next held beat (antennas 4 to 7 of subcarrier 500) is taken as antennas 0 to 3 of subcarrier 0, and the control registers are at reset values.
     - high
     - After reset the slice discards beats until ``CTRL.RUN`` is set and a slot start arrives.
     - ``reset``, ``realign``
   * - RV-4
     - A reset crossing into the other domain races the acknowledge toggle that the same reset clears, so a read ends OKAY with invalid data, or a cleared request toggle repeats a write.
     - high
     - Both edges of each crossed reset are synchronized and mask edge detection. A sender's toggle is cleared only after the mask is active, within the 40 ns minimum reset.
     - ``reset``
   * - RV-5
     - The host loads the idle buffer and arms a swap, then loads it again because status still shows it idle. The slot starts in the middle of the second load.
     - medium
     - While a swap is armed neither buffer is idle, and weight row writes get ERROR.
     - ``swap``

Saturation flag ECO
-------------------

The change of release 1.2 and its ECO plan were reviewed in the same way, against the requirements, the specification and the ECO plan, before the RTL patch was written. The review worked the flag's cycle, clears that meet a set, the value held between beats, resets in mid-traffic, the bridge reads and the interrupt bound through the plan, and the netlist patch, placement, clock, scan, route and frozen table through the ECO's steps.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SF-1
     - A changed net that carried M7 wire in release 1.1, such as a clock leaf, is routed again on M2 to M6 and changes M7, which the frozen table keeps without exception.
     - high
     - None of the changed nets has M7 wire in release 1.1. The route on M2 to M6 did not end clean, and on M2 to M7 it did (run 24), so the frozen table keeps M8, M9 and their vias, and M7 is no longer frozen.
     - run 24, frozen
   * - SF-2
     - The changed nets cannot be finished among fixed special wires, and the plan names no next step.
     - medium
     - M7 is opened where the held route does not end clean, which run 24 needed. The rule markers that the held route leaves against held wires are repaired by the router in the spliced block, where it moves only the nets near a marker, up to the goal's 200 neighbours (69 in run 26).
     - runs 24 to 26, goals
   * - SF-3
     - ``saturated_error`` is stitched after a north port flop, so that flop's output net, which leads to ``psum_out_data``, gains a pin and is routed again.
     - medium
     - A new flop is never stitched beside a port register, and a flop on its own leaf is preferred.
     - runs 24 and 26 patch logs, scan shift
   * - SF-4
     - Every filler is a locked start cell, so the detailed placer finds no site, and refilling every gap would move start cells.
     - medium
     - Fillers within 2.5 um and two rows of each new cell are removed before legalization and the gaps are filled again with fillers of their own names. Only cells with an output can be swept.
     - frozen
   * - SF-5
     - The equivalence check compares the ECO netlist with the netlist that its cones came from, so a fault of that synthesis would pass.
     - medium
     - Sign-off's rtl check compares the ECO netlist with the patched RTL, and the testbench, with its saturation run, runs on the ECO netlist in gate simulation.
     - rtl, gatesim
   * - SF-6
     - With chains of L+1 and L flops the nearest chain of a new flop can be one of L+1, which leaves chains two flops apart.
     - low
     - Each new flop goes to one of the shortest chains, and the patch stops if the chains differ by more than one flop.
     - run 24 patch log
   * - SF-7
     - The SE pin of a new flop could be tied to the ``scan_en`` port net, which would gain a pin.
     - low
     - SE is taken from the scan enable net of the chain flop that the new flop follows.
     - run 24 patch log
   * - SF-8
     - The release 1.2 results would keep run 23's register file and read-port figures, although the ECO reroutes leaf clock nets and may add delay cells.
     - low
     - ``make measure`` runs on the ECO's final database, and the README gives its figures.
     - run 26

The review also found the specification ambiguous where a correct RTL and a correct testbench could disagree: the outcome of a clear while full-scale beats leave in only some cycles of its transfer, the span of a transfer in ``clk`` cycles, the flag's meaning (a value at full scale, not a clip), the reset value of ``ERRORS``, a reset that meets a beat, and the start of the interrupt bound. The interface specification now states each of them, and the testbench run ``saturated`` follows it.

Chain, lane and bridge repairs
------------------------------

Five faults of releases 1.1 and 1.2 were shown after release 1.2, each with its failing case, and the repairs of release 1.3 were reviewed in the same way against the requirements and the specifications before the block was laid out again. The first five rows are those faults.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - A downstream slice at ``RB_COUNT`` 2 misses the chain beats of subcarriers 13 to 17 of a symbol, because the slice upstream was reset. Beat 18 is summed with result 13 and so on to the end of the symbol, with no error bit, and the leftovers then break the next symbol.
     - high
     - A chain symbol pairs only from its first beat and in order. A reset slice marks the beats that it lost with a cut mark, after which every slice below loses the rest of the symbol (CR-12). Stale results ahead of a beat's partner are discarded in the same cycle.
     - ``gap``, ``cut``
   * - CR-2
     - A head is reset in symbol 3 of a slot and restarts at the next slot. The downstream slice's waiting results of symbol 3 hold its lanes and input, and 600 beats of the new slot are summed with results of the old one.
     - high
     - The oldest result waits at most ``HEAD_DELAY`` cycles. After that, results are discarded until one that starts a slot, and the latest chain symbol is forgotten.
     - ``restart``
   * - CR-3
     - A downstream slice stopped during a slot discards the results of its last symbol, and the chip's output of that symbol carries the head's share alone.
     - high
     - A stopped slice pairs the results of the work that it accepted. Results that no beat met are discarded at the next start, which a run tag carried with every RB tells apart.
     - ``stop``
   * - CR-4
     - ``CTRL.SHIFT`` written after a stop while results still complete. Each result gets the new shift with the old rounding constant.
     - medium
     - The lane takes ``SHIFT`` at a subcarrier's first seed and keeps it for its shift.
     - ``shift``
   * - CR-5
     - A refused write meets ``rst_n`` 4.0 to 4.5 ns after the acknowledge. ``host_error`` falls at the ``hclk`` edge that loads ``hresp`` and ``hreadyout``, and a split of the two leaves the bus stalled until ``hresetn``.
     - high
     - The bridge holds ``response_error`` through the compute reset until ``compute_reset`` decides the response on the ``hclk`` side, so the value that the slave reads never changes near its edge.
     - ``bridge``, crossings
   * - CR-6
     - The review of the repairs: a slot cut short by an early ``s_axis_tuser`` in symbol 3 leaves index 3 as the latest chain beat, so the next slot's symbol 0 looks older at every downstream slice and is lost. After a head reset in symbol 5 the same comparison would discard the restarted slot's symbol 0.
     - medium
     - The head reset case is repaired: the latest chain symbol is forgotten when the wait bound discards a result. A slot cut short lies outside the rule that slots carry at least 10 symbols, and its loss of one symbol stands.
     - ``restart``
   * - CR-7
     - A downstream slice whose samples lead the head's by 76 cycles at line rate waits about 309 cycles for its first beat, beyond a wait bound of 300, and loses every symbol.
     - medium
     - A downstream slice's ``HEAD_DELAY`` must be at least the head's plus the largest lead of its samples over the head's (interface specification, field rules).
     - none; a settings rule
   * - CR-8
     - A slot shorter than the wait bound, or inputs a slot apart, let a result of one slot pair with a beat of another, and ``REALIGN`` follows one beat later.
     - medium
     - The specification bounds both: a slot lasts longer than ``HEAD_DELAY`` and carries at least 10 symbols, and the inputs lie within a slot less ``HEAD_DELAY`` of each other.
     - none; a stream rule
   * - CR-9
     - ``SHIFT`` written while a stopped head still completes work reaches the results whose lane work begins after the write, so one symbol can leave with two shift values.
     - medium
     - The interface specification states which value each result takes. No status bit for completed work is added in release 1.3.
     - ``shift``
   * - CR-10
     - The gap rule read as any 32-cycle pause between beats would lose every symbol after a gap between symbols.
     - medium
     - No pause loses a symbol any more (CR-12).
     - ``gap``, ``cut``
   * - CR-11
     - Pacing of the head against NR symbols of two lengths: with ``HEAD_PERIOD`` 0x0C43 a symbol's schedule spans 40,157 cycles, longer than the shorter NR symbol, so the next symbol's first result leaves about 26 cycles late and ``ERRORS.LATE`` is set on most symbols. A start delay above about 350 cycles with three lanes lets the head's input fall behind from symbol to symbol.
     - medium
     - Not repaired in release 1.3, which changes only the chain, the lanes and the bridge. Both concern the head's settings and the source's timing, which the integration notes leave to the chip.
     - none

The review also found wording to correct, which the specifications now follow: the chain beat reaches slice j at c0 + ``HEAD_DELAY`` + 4(j - 1), a reset head forwards ``psum_in`` until it is set up again, so the head's ``psum_in_valid`` must be tied to 0, the symbol of the first-flag beat that ends the discards after a wait bound is lost, and pairing resumes at the first symbol whose first beat passes a reset slice. A ``CTRL`` write in the cycle of a start has no row in the interface specification's Requests that meet, and stays open.

Review of release 1.4
---------------------

A fault of release 1.3 was shown after its release, and its repair was reviewed in the same way against the requirements and the specifications before the block was laid out again. The first row is that fault.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 36 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-12
     - Four slices at the carrier rate with ``RB_COUNT`` 12. The head's samples pause for 238 cycles inside symbol 1, its results then leave up to 149 cycles apart, and every downstream slice takes the first gap above 32 cycles as a cut and leaves the remaining 84 beats of the symbol unpaired.
     - high
     - No pause loses a chain symbol. A slice marks the beats lost in its own reset by sending its first beat after the reset, unless that beat starts a symbol, with the first flag set and the symbol index one lower, so the slices below lose the rest of the cut symbol and the symbols that reach them before they have caught up (slice specification, Downstream). The latest chain symbol is forgotten at the wait bound.
     - ``late``, ``mark``, ``cut``, ``gap``
   * - CR-13
     - The beat after a cut mark starts a chain symbol without the first flag. The text said only that a symbol pairs from its first beat on, which that beat satisfies, so it would be summed with the result of the first lost subcarrier.
     - high
     - The specification states that a chain symbol that starts at a beat without the first flag is lost at that beat, which the RTL already did.
     - ``cut``, ``gap``
   * - CR-14
     - The block after the last slice told a cut mark by its index alone. A mark after a reset longer than a symbol, a mark at a slot start (index 15 after 13) and a restarted head's symbol 0 were all read wrongly.
     - medium
     - A first beat that is not followed by a beat of the same index without the first flag is a cut mark (integration notes, Resets).
     - none; a rule for the chip
   * - CR-15
     - ``RB_COUNT`` 1 (147 cycles per symbol, shorter than a wait bound of 300) and two resets of one slice 50 and 100 cycles long in a row. The second mark carries the index of a symbol whose first result still waits below and pairs with it.
     - medium
     - The mark is told apart from a first beat only when symbols last longer than the wait bound, which the specification states. The carrier's symbols last about 40,000 cycles.
     - none; a stream rule
   * - CR-16
     - Reset settings (start delay and wait bound 300) and a head whose samples pause for 300 cycles. Slice 3's results wait about 89 cycles of margin plus the head's 300 cycles of lateness, beyond the wait bound, so the rest of the symbol and the next are lost.
     - medium
     - The wait bound must count a pause of the head's samples as lead (specification, Downstream; integration notes, Head and downstream settings).
     - ``late``

