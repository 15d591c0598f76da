Acireale-ULC slice integration
==============================

The chip holds four ``ulc_slice`` instances, one in each corner of the die. They are chained by their partial sums from a head slice to the last slice, whose ``psum_out`` carries the chip's combined layers. Each instance is a hard macro of 237.6 x 151.2 um. Its signal pins lie on M4 at the west and east edges and on M5 at the north and south edges, its routing obstructions cover the whole outline on M1 to M8, and its supply pins are straps on M9. The ports and registers are given in the interface specification, and the timing rules and budgets in the slice specification.

Every figure below comes from the final database of release 1.4 and its views, built by run 30, unless it names another run. The committed views are those of run 30's database (section Views).

Release 1.4
-----------

Release 1.4 mends the pairing of the chain behind a late head (slice specification, Head and Downstream). A downstream slice no longer loses a symbol when its beats pause, so the head's ``HEAD_PERIOD`` has no chain limit any more, and a slice that is reset marks the beats that it lost with a cut mark on its first beat after the reset. The block that takes the last slice's ``psum_out`` must discard cut marks (section Resets). A downstream slice's ``HEAD_DELAY`` bounds how long a local result waits for its chain beat, so it must be at least the head's plus the slice's lead over the head, where a pause of the head's samples counts as lead (section Head and downstream settings). The head's ``psum_in_valid`` must be tied to 0, and software that clears ``ERRORS`` should write 0x1F, as in release 1.3. The ports, the pin order, the outline and the LEF are those of releases 1.1 to 1.3, byte for byte. The Liberty views are new, and their figures follow below. Release 1.2's views stand in views/saturated/.

Pins
----

======  =====  =====================================================================
side    layer  ports
======  =====  =====================================================================
west    M4     ``clk``, ``rst_n``, ``s_axis_*``
east    M4     ``hclk``, ``hresetn``, the AHB-Lite slave's ``h*``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
south   M5     ``psum_in_*``
north   M5     ``psum_out_*``
over    M9     ``VDD``, ``VSS``
======  =====  =====================================================================

Placement and orientation
-------------------------

Bit i of ``psum_in`` and bit i of ``psum_out`` lie at the same x, on 0.672 um centres from 65.964 to 198.348 um in the order of the pin order file ``ulc_slice_chain_pins.csv`` (data 0 to 191, first, symbol 0 to 3, valid). Each chain pin is an M5 shape 0.024 um wide and 0.384 um deep. Two slices in the same orientation, the second placed beyond the first's ``psum_out`` edge with the same x origin, therefore connect by straight wires of equal length. In R0 ``psum_out`` is on the north edge. R180 (S) moves it to the south edge and maps x to 237.6 - x on both edges, so a pair in R0 stacks northward and a pair in R180 stacks southward. A pair of mixed orientation does not line up.

The chain runs north on the west side of the die, across its north side and south on the east side:

=====  ==========  ===========  ==============  ==============================================
slice  corner      orientation  ``CTRL.HEAD``   chain link
=====  ==========  ===========  ==============  ==============================================
0      south-west  R0           1               ``psum_out`` north, straight to slice 1
1      north-west  R0           0               ``psum_out`` north, along the die's north side to slice 2
2      north-east  R180         0               ``psum_in`` north, ``psum_out`` south, straight to slice 3
3      south-east  R180         0               ``psum_out`` south, the chip's result
=====  ==========  ===========  ==============  ==============================================

Between slice 1 and slice 2 both pin rows face the die's north side, and R180 reverses the bit order of slice 2, so the 198 wires nest inside each other and none crosses another. MX (FS) would keep the order and make the wires of that link cross each other. R180 also turns the sample stream pins of the east column to the die edge, so both columns take their antenna streams from the edge and their fabric and scan ports from the centre. The head ignores ``psum_in`` while ``CTRL.HEAD`` is set, but after ``rst_n`` it forwards ``psum_in`` until it is set up again, so its ``psum_in_valid`` must be tied to 0.

Chain timing
------------

No register may be added between two slices, because the chain's latency is fixed at 4 cycles per downstream slice. Every link must therefore close within one ``clk`` period. The figures below are those of the flat block, counted from the ``clk`` pin, with 10 fF on ``psum_out`` and an ideal edge at ``psum_in``. A negative setup lets the data arrive after the edge at the ``clk`` pin. The Liberty views give the same arcs within 1.4 ps (section Views).

=========================================  ======================  ======================
figure                                     SS                      FF
=========================================  ======================  ======================
``psum_out`` clock to output, late         446.0 to 484.1 ps       262.4 to 279.2 ps
``psum_out`` clock to output, early        425.6 to 462.9 ps       251.8 to 268.5 ps
``psum_in`` setup                          -204.3 to -109.8 ps     -134.1 to -86.6 ps
``psum_in`` hold                           149.9 to 229.5 ps       109.4 to 148.4 ps
=========================================  ======================  ======================

With the ``clk`` pins of two neighbouring slices at the same arrival and 27 ps of setup uncertainty, 889 - 27 - 484.1 + 109.8 = 487.7 ps remain at SS for the link's wire and for a downstream ``clk`` pin that arrives early, 55% of the period. Hold at FF leaves 251.8 - 148.4 - 8 = 95.4 ps for a downstream ``clk`` pin that arrives late. The chip level's derates come off both margins. At the specification's port budgets, 578 ps outside the block on each side counted from the mean register arrival, the wire has 889 - 2 x 311 = 267 ps when both slices use their whole inside budget.

The late Liberty views carry the late clock-to-output arcs and the early views the early ones (section Views). Every early arc of the views lies within 1.4 ps of the flat block. With the late view alone, hold would be optimistic by up to 24.3 ps at SS and 12.4 ps at FF on ``psum_out`` and by 212.8 ps and 155.2 ps on ``s_axis_tready``.

Clocks
------

``clk`` and ``hclk`` are asynchronous. The block's clock trees start at its ``clk`` and ``hclk`` pins, and their latency is carried in the Liberty views as the clock tree path of each clock pin:

=========  ======  ======================  ======================
clock      corner  rise                    fall
=========  ======  ======================  ======================
``clk``    SS      259.1 to 364.0 ps       279.3 to 382.7 ps
``clk``    FF      161.9 to 227.5 ps       169.0 to 238.0 ps
``hclk``   SS      50.8 to 110.8 ps        58.6 to 115.4 ps
``hclk``   FF      32.6 to 67.2 ps         33.4 to 68.3 ps
=========  ======  ======================  ======================

The port registers of each interface lie near the block's mean arrival. Their mean insertion, measured by ``make measure`` on the final database with its SPEF:

====================  ======  ========  ========
interface             clock   SS        FF
====================  ======  ========  ========
stream in (west)      clk     362.8 ps  216.8 ps
stream out (west)     clk     363.6 ps  216.4 ps
chain in (south)      clk     372.8 ps  225.5 ps
chain out (north)     clk     373.3 ps  223.7 ps
fabric in (east)      hclk    116.0 ps  67.8 ps
fabric out (east)     hclk    109.1 ps  62.2 ps
====================  ======  ========  ========

The chip's ``clk`` tree must deliver the same arrival to the four ``clk`` pins, since the chain margins above assume it.

Port budgets
------------

The block's constraints set these budgets, counted from the mean clock arrival at its registers, with ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every output. The minimum delays are 0.

=========================================  ======  ======================  ======================
ports                                      clock   input delay             output delay
=========================================  ======  ======================  ======================
``s_axis_*``                               clk     355.6 ps (40%)          355.6 ps (40%)
``psum_in_*``, ``psum_out_*``              clk     577.9 ps (65%)          577.9 ps (65%)
AHB-Lite and ``irq``                       hclk    1.0 ns                  1.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``        clk     355.6 ps (40%)          355.6 ps (40%)
``scan_in[7]``, ``scan_out[7]``            hclk    800 ps (40%)            800 ps (40%)
every port in ``shift``, 10 ns clocks      both    4 ns (40%)              4 ns (40%)
=========================================  ======  ======================  ======================

``rst_n`` and ``hresetn`` are bounded by one ``clk`` period without clock latency and are not checked for hold.

Supply
------

``VDD`` and ``VSS`` each have 12 straps on M9, 1.6 um wide on a 20 um pitch, from y = 2.151 to 149.049 um. In the block's own coordinates the ``VDD`` straps start at x = 9.56 + 20k um and the ``VSS`` straps at x = 6.36 + 20k um (k = 0 to 11). In R180 they lie at 237.6 - x, so the chip grid meets the two columns at different offsets.

Each bump of the chip, about 16 um wide on a 40 um lattice for each net, is modelled as points one strap width apart along every M9 strap of its net under the pad, as the plan's Power grid section gives. A chip grid that feeds the block at single points instead puts most of the drop into the thin M9 straps.

The block is specified for a static drop of at most 3% per rail. With the pad feed, sign-off read 1.50% on ``VDD`` (10.5 mV) and 1.40% on ``VSS`` (9.8 mV). With single-point feeds on an earlier grid it had read 4.51% and 4.52% (31.6 mV, run 08). These figures take the bump points as ideal supplies, so the drop of the package, the bumps and any chip grid above the block adds to them. Within the block's 3%, that leaves 1.50% of ``VDD`` (10.5 mV at 0.7 V) and 1.60% of ``VSS`` (11.2 mV) for the levels above, unless the chip's own budget gives the block a smaller share. Sign-off's power check read 81.3 mW on its workload at TT, 65.7 mW of it in the SRAMs, an estimate like every figure that rests on their models.

Resets
------

Both resets are active low and asserted asynchronously. ``hresetn`` must be released synchronously to ``hclk``.

================  ==================  ==========================================================================
reset             shortest assertion  end
================  ==================  ==========================================================================
``rst_n``         40 ns               ``s_axis_tready`` rises at most 160 ``clk`` cycles after the release, ``COMPUTE_READY`` 2 to 5 ``hclk`` cycles after it
``hresetn``       40 ns               first transfer's address phase at the third rising edge of ``hclk`` after the release or later, as the interface specification's AHB-Lite section gives
================  ==================  ==========================================================================

The resets may be asserted in any order. ``rst_n`` clears a slice's settings and score table, so a reset slice forwards the chain and adds nothing to it until software has set it up again and the next slot has started. Its first beat after the reset, unless that beat starts a symbol, leaves as a cut mark (first flag set, symbol index one lower), and the slices below it lose the rest of the symbol that the reset cut and every symbol that reaches them before they have caught up, as the slice specification's Downstream section gives. The block that takes the last slice's ``psum_out`` must discard a first beat that is not followed by a beat of the same symbol index without the first flag, and the beats after it up to the next first beat. A reset head sends nothing until it starts again, and the slices below pair again from that slot start.

Head and downstream settings
----------------------------

One slice, the first of the chain, is the head. The settings below are written while ``STATUS.RUNNING`` is 0.

=================  ======================  ===========================================================
register           head (slice 0)          downstream (slices 1 to 3)
=================  ======================  ===========================================================
``CTRL.HEAD``      1                       0
``HEAD_DELAY``     D, reset value 300      at least D plus the slice's lead over the head, shorter than a slot
``HEAD_PERIOD``    P, reset value 0x0C43   not used
``RB_COUNT``       273 for the carrier     273 for the carrier
=================  ======================  ===========================================================

D is the start delay in ``clk`` cycles from the head's first accepted beat of a symbol. It must cover the lag of every downstream slice's first beat behind the head's, as the slice specification's integration rule for the start delay gives, and its reset value of 300 cycles covers 76 cycles of input skew. P is an 8.8 fixed-point number of cycles per subcarrier. Its reset value 0x0C43 (3,139 / 256 = 12.262 cycles) suits the 100 MHz carrier. Each downstream slice sends a chain beat 4 cycles after it arrives. In a downstream slice ``HEAD_DELAY`` bounds how long a local result waits for its chain beat, so its reset value serves when D stays at 300 and no slice's samples lead the head's. A head whose samples pause gives the others a lead of the pause's length, and its results then leave late, with pauses of any length between beats, which cost nothing below while each downstream ``HEAD_DELAY`` covers D plus that lead.

Scan
----

Each slice has 8 scan chains of its own, shifted in the ``shift`` mode (``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns). In the functional mode both are held at 0 and ``scan_out`` is 0.

=====  ========  ================  =================  ===============
chain  clock     scan in           scan out           flops
=====  ========  ================  =================  ===============
0-6    ``clk``   ``scan_in[6:0]``  ``scan_out[6:0]``  1,443 or 1,444
7      ``hclk``  ``scan_in[7]``    ``scan_out[7]``    97
=====  ========  ================  =================  ===============

The Liberty views model the functional mode only, so the ``shift`` mode is timed at the chip level from the netlist and SPEF with the ``shift`` constraints.

Views
-----

``make views`` writes the hand-off views into ``build/ulc_slice/views``, each view and each corner in an OpenROAD session of its own:

==========================================================  =========================================================================
file                                                        content
==========================================================  =========================================================================
``ulc_slice.gds``                                           the final layout, the stream-out that sign-off's DRC and LVS read
``ulc_slice.lef``                                           pins, obstructions on M1 to M8 over the outline, supply pins on M9
``ulc_slice_chain_pins.csv``                                chain bit, ``psum_in`` pin, ``psum_out`` pin and x in um
``ulc_slice.v``                                             netlist without taps and fill
``ulc_slice_slow.spef``, ``ulc_slice_fast.spef``            parasitics, alike at both corners (ASAP7 has one set of extraction rules)
``ulc_slice_slow.lib``, ``ulc_slice_fast.lib``              timing model at SS and FF of the functional mode, late arcs, for setup
``ulc_slice_slow_early.lib``, ``ulc_slice_fast_early.lib``  the same with the early clock-to-output arcs, for hold
``ulc_slice_func.sdc``, ``ulc_slice_shift.sdc``             constraints of each mode
==========================================================  =========================================================================

The SRAM cells of the layout are empty, because the kit's SRAMs are abstracts without layout. The Liberty views are written from the functional constraints without their ``set_driving_cell``, since write_timing_model would otherwise count the ``clk`` pin's driver into every arc (about 25 ps). They leave out the uncertainty and the derates, which the chip level applies.

Each corner has two Liberty views with the same input checks and clock tree paths. The late view carries the late clock-to-output arc of each output and serves setup. The early view carries the shortest path from the clock edge to each output, timed on the final SPEF at every load of the table, and serves hold. Both views of a corner are read for that corner, the late one with ``read_liberty -max`` and the early one with ``-min``. Read without these options, the view read last serves both analyses, without a warning.

``make check-abstract`` holds the views to the routed block. Its layout part reads the LEF beside the final database and compares the size and origin with the die, every pin's name, direction, layer and rectangle with the database's port, and checks that each wire, via and instance shape on a routing layer lies under an obstruction of its layer or under a pin of its own net. Its timing part times the flat block on its SPEF and then the Liberty view in a wrapper, both with the same bare constraints, and compares the setup and hold of every input, the late and the early clock-to-output time of every output and the clock latency. An arc that one side has and the other lacks fails. ``make check-abstract-cases`` plants a pin moved by one M5 track and a missing M6 obstruction in the LEF, a setup 10 ps larger in the late Liberty view and an early arc 10 ps later in the early view, and each must fail on its own item.

==========================================  ===================================================
check                                       result
==========================================  ===================================================
size, origin, pins                          237.6 x 151.2 um at 0 0, 611 pins, none moved
obstructions                                every shape on M1 to M8 covered, M9 shapes are supply pins
SS, late and early arcs                     largest difference 1.4 ps (``hrdata``), ``psum_out_data`` within 1.0 ps
FF, late and early arcs                     largest difference 1.3 ps (``hrdata``), ``psum_out_data`` within 1.0 ps
clock latency at SS and FF                  equal
planted cases                               each rejected on its own item
==========================================  ===================================================

The views committed in the repository's views folder (LEF, late and early Liberty at SS and FF, chain pin order) are those of run 30, written by ``make views`` from its final database, whose LEF and chain pin order file equal release 1.1's byte for byte. That final database is the routed block of the repair stage's new route, with the slew repair stage's buffers on 8 nets and their route, changed by the Vt swap stage in masters only, filled and streamed out. The GDS, netlist, SPEF and SDC views are not committed and are rebuilt by ``make views``. Release 1.2's views stand in views/saturated/.
