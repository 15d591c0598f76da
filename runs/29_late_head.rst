Release 1.4, late head
======================

Run 29 lays out release 1.4, which mends one fault of release 1.3 (design review, row CR-12). Four slices at the carrier rate with ``RB_COUNT`` 12: the head's samples pause for 238 cycles inside symbol 1, its results then leave as its lanes complete them, up to 149 cycles apart, and every downstream slice took the first gap above 32 cycles for beats lost upstream and left the remaining 84 beats of the symbol unpaired. No timing rule can tell a late head from a reset upstream, whose gap is at least 45 cycles, so the pause rule is gone and the reset slice marks its gap instead. Its first beat after the reset, unless that beat starts a symbol, leaves with the first flag set and the symbol index one lower, and a slice below that knows the latest chain symbol takes a first beat whose index is not newer than that symbol's as a cut mark and loses the symbol after the mark's index at once. The chain symbol is forgotten at the wait bound instead of after a 32-cycle pause. The change is confined to ``ulc_chain``, but it changes the logic that the pairing select comes from, so the block was laid out anew and not changed by an ECO.

Placement
---------

The first placement, from commit 7fd8d11 in the clone's existing build/, read::

   slow: worst setup slack -138.7 ps, worst hold slack 11.4 ps
   u_chain/middle_local[108]  from g_lane[2].u_lane/result_symbol[1]  -138.7 ps

against +1.6 ps for release 1.3 (run 27), with the same scripts and only ``ulc_chain`` changed. The chain's middle registers, which run 27's placer had put beside the north port register (mean y 139.8 um), stood between 3 and 123 um from the south edge (mean y 43.0 um), and the beat registers at the south edge. The north lane region is exclusive and 135 um wide, so the band above it is the only room for the chain's output stage near its port, and the placer had split the stage between both edges. Legalization moved cells by 205,232 um in all (94,015 um in run 27) and raised the wire length by 24%. The run was stopped after placement.

The floorplan now fences every chain cell but the south port register into the band between the north lane region and the north edge (commit 437b32f), and legalization adds the buffers that stand in that band to it. The second placement read -10.9 ps, with the chain out of the worst paths, and was taken to the global routes. Meanwhile the testbench found that the cut mark of that RTL, which took effect one beat after the mark, cost the gap test's slice the next symbol, so a slice below now loses the cut symbol at the mark itself (commit df9eef9), and the run was stopped and started again from synthesis. Those two tries are not in the table of runs.

Flow
----

The run is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in a clone of commit df9eef9, whose build/ held the stopped tries above. Every stage from synthesis on ran again, since the RTL and the floorplan had changed. The testbench of commit acac26b was pulled in before the sign-off step, and the Vt swap stage of commits 517fd25 and 04821fd as described below.

Synthesis gave 7,897 um2 of standard cells against 7,854 um2 at RTL freeze, so the outline stays at 51.7%. The chain band holds 6,295 cells at 46% of its area after placement. The stage reports read::

   4_place:  slow: worst setup slack -1.2 ps, worst hold slack 11.3 ps
   5_cts:    slow: worst setup slack 0.1 ps, worst hold slack -70.3 ps (hold is repaired on the global routes)

The first global route ended with no overflow, and the route after the hold repair with one edge over on M4. The hold repair on global routes ended with ``u_chain/in_first`` at -3.4 ps, unrepaired within its margin. The detailed router ended clean in 9 rounds::

   23898  4986  3693  185  25  6  4  4  0

The repair stage read the routed block on its SPEF::

   eco: worst setup -2.8 ps at SS, worst hold 4.9 ps at FF, slew and port clocks repaired

Six slew misses took it to the full repair, which ran through this time (109 buffers removed, 95 cells resized, 29 hold buffers added), and every signal net was routed again, clean in 8 rounds::

   24290  2766  1529  47  11  6  6  0

On the new wires the Vt swap stage read -2.9 ps of setup and -1.1 ps of hold at FF, took 82 hold buffers to SLVT and swapped one more cell, and chose 83 swaps. The first sign-off of that block (``--only slack``) read::

   fail hold/func/FF: -0.000571 ns (at least 0), psum_in_first to u_chain/in_first$_DFF_P_/D; 1 of 22330 endpoints miss
   fail hold/func/TT: -0.000286 ns (at least 0), psum_in_first to u_chain/in_first$_DFF_P_/D

The register's clock comes through three ``BUFx2`` that the tree stage's port clock balancing had put in front of it alone, 28 ps after the mean of the port registers at FF. The Vt swap stage now takes such buffers to SLVT, nearest first, until the register keeps 2 ps of hold (commit 517fd25), which brought the clock of ``in_first`` about 1 ps earlier a buffer::

   vt swap: u_chain/in_first$_DFF_P_/D keeps 2.3 ps of hold at FF
   worst slack min 2.3
   vt swap: 86 cells chosen

The stage's log line printed the slack with a wrong unit conversion in this run; commit 40173d4 mends the message, which changes no swap.

Sign-off
--------

The first full sign-off found the committed Liberty views to be release 1.3's, and the rebuilt check failed, so the views of this build were copied to views/ and sign-off ran again. It also found 29 pins over the slew limit at SS and the hold miss above. The Vt swap stage now also takes the driver of every signal net over 98% of the slew limit to SLVT (commit 04821fd)::

   vt swap: 7 nets over 314 ps, 7 drivers to SLVT
   vt swap: 93 cells chosen

``make signoff`` on the block after those swaps read::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_chain/place9483/A 0.3419 ns (at most 0.32), g_lane[2].u_lane/_11272_/Y 0.3241 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 90.484 ps (at most 60), g_lane[0].u_lane/issue_address[1]$_DFF_P_/CLK; 2 of 10204 pins over
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ulc_slice (not signed off): 26 passed; failed: clocks, electrical

The slow signal net runs from an ``INVx1``, already in SLVT, in the south lane region to a buffer in the chain band at the north edge. The slow clock leaf (``clkbuf_leaf_45_clk``, a ``BUFx8`` with 12 loads over 28 um), while release 1.3's clock slew was 49.4 ps at most; its cause here is not analysed. Both come from the repair stage's new route of every signal net, which follows its slew repair, and neither can be mended without a route of the changed nets. They stand in signoff/pending with their figures, and ``signoff run signoff/ulc_slice.toml`` on the same build with those rows read::

   OPEN  electrical   11 of 13 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF OPEN ulc_slice (not signed off): 27 passed; open: clocks, electrical

=================================  ======================  ======================
sign-off figure                    release 1.3 (run 27)    release 1.4 (run 29)
=================================  ======================  ======================
setup at SS                        +20.7 ps                +23.2 ps
setup at TT / FF                   +93.6 / +129.6 ps       +82.6 / +105.7 ps
hold at FF / TT / SS               +6.5 / +11.6 / +15.4    +2.8 / +4.4 / +3.4 ps
worst slew at SS                   0.271 ns                0.342 ns, one net over
port skew at SS, clk               35.6 ps                 26.0 ps
clock slew at TT                   49.4 ps                 90.5 ps, one leaf over
static drop VDD / VSS              1.48% / 1.55%           1.31% / 1.41%
router markers, DRC                0, 0                    0, 0
cells                              62,402                  63,464
cell area                          9,342.1 um2             9,461.4 um2
power on the workload, TT          80.83 mW (estimate)     81.55 mW (estimate)
clock power                        4.52 mW                 4.78 mW
throughput                         105.38                  105.38
=================================  ======================  ======================

Of the project's own checks, the measured results passed (25 items: register file 5,690 cells in its region, read ports 243.1 ps of setup and 79.1 ps of hold at SS, SLVT 15.1%), the clock report ran (``clk`` at FF from 208.0 to 247.8 ps at the 5th and 95th percentiles, 39.8 ps) and rejected its planted case, the scan shift passed (five ``clk`` chains of 1,443 flops, two of 1,444 and the ``hclk`` chain of 97), and the four-state check passed on RTL and on the netlist, each with its planted cases. The abstract check failed: the layout part passed (611 pins, every shape covered) and every arc but ``psum_out_data`` lay within 1.5 ps, but 396 ``psum_out_data`` arcs at SS and 408 at FF differ from the flat block by up to 28.2 and 30.2 ps, the flat block later. Of those flops 91 are SLVT, and the cause of the difference was not analysed in this run. Run 30 found the cause in the port register's placement, and that the SLVT flops came from the setup repairs of placement, the tree and the global routes, not from the repair stage (runs/30_port_registers.rst).

Not run
-------

No release run from a clean checkout was made, and the block is not signed off. The abstract check's planted cases did not run, since the check stopped on its misses. The function checks of the final testbench (coverage 1,234 of 1,234 lines and 413 of 414 branches, mutants 30 of 30 and 18 of 20) ran in sign-off and passed. CI's steps ran on a fresh clone of commit acac26b with an empty environment and HOME: 5 passed, 0 failed.

.. image:: ../doc/images/ulc_slice_routed_run29.png
