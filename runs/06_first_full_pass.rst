First pass through routing
==========================

The flow ran from synthesis on the RTL with the reset first flag (commit cc19165), with the outline fixed at RTL freeze, through the clock tree, global routing and detailed routing.

Floorplan
---------

A probe of five global routing rounds on the clock tree database of the earlier floorplan left 3,871 edges over capacity, almost all over the register file region, which was filled to 62%:

=====  ====  ====  ====  ====  ====  ====  =====
y um   100   120   140   160   180   200   (x um)
=====  ====  ====  ====  ====  ====  ====  =====
80     382   664   577   0     18    0
60     424   134   532   0     20    0
40     74    549   250   0     6     2
=====  ====  ====  ====  ====  ====  ====  =====

The lane column was widened (weight 5.0 to 6.0), the register file region sized at 50% instead of 60%, and global placement given a target density of 0.55 instead of 0.62, so that the region is filled evenly and not packed in its middle. The same probe then left 262 edges, at the top of the scaler column. A larger layer reserve on M2 and M3 (0.5 and 0.3) had doubled the overflow, so every layer keeps the platform's 0.25.

Placement
---------

From the placement report, with ideal clocks::

   slow: worst setup slack 6.5 ps, worst hold slack 11.3 ps
   fast: worst setup slack 172.7 ps, worst hold slack -10.7 ps
   setup tns max 0.0 ps, both corners
   read ports slow: worst setup slack 282.3 ps, worst hold slack 117.0 ps
   read ports fast: worst setup slack 534.0 ps, worst hold slack 58.2 ps
   cells 56949, scan flops 10131, SLVT 13.3%

The floorplan check passed 66 of 66 items and rejected the mirrored weight bank. ``signoff run --early`` on this database gave PARTIAL with lock, placement, constrained, exceptions and sdc passing. The scan shift simulation flushed all eight chains of its netlist (1,433 or 1,434 flops on each ``clk`` chain, 97 on ``hclk``), and the four-state check found every control output known after reset on the RTL and on the netlist. Each rejected its bad cases.

Clock tree and repair
---------------------

From the stage reports (func mode, placement parasitics after the tree, global route parasitics after global routing)::

   5_cts  slow: worst setup slack 0.3 ps, worst hold slack 17.3 ps
   5_cts  fast: worst setup slack 133.5 ps, worst hold slack 1.8 ps
   5_grt  slow: worst setup slack -15.5 ps, worst hold slack -47.9 ps
   5_grt  fast: worst setup slack 163.3 ps, worst hold slack -54.6 ps
   5_grt  setup tns max -105.6 ps, both corners
   5_grt  read ports slow: worst setup slack 221.9 ps, worst hold slack 76.4 ps
   5_grt  read ports fast: worst setup slack 488.1 ps, worst hold slack 30.8 ps
   5_grt  cells 64113, scan flops 10131, SLVT 12.2%

Global routing stopped after 10 rounds with 126 edges over capacity (M6 68, M4 24, the rest under 10 a layer). Its hold misses are scan inputs in the register file. The launching flop's leaf is at 175 ps and the capturing one's at 258 to 281 ps at FF, because the level-5 buffer that feeds the capturing leaves stands at x = 87 um, beside the MAP1 column, and its net runs 124 guides of M4 round the macro to leaves at x = 110 um (99 ps of wire delay at FF against 37 ps on the neighbouring branch). Hold repair with global route parasitics did not finish its first pass over 901 endpoints in 20 minutes, so it was stopped and the stage repairs setup only.

Detailed routing
----------------

The detailed router ran from the global route database with eight threads, in 18 to 27 GB. Its violation counts after each round::

   0th  36178    4th   3253    8th   1648
   1st  14117    5th  2644           9th   1301
   2nd  12018    6th  2277           10th   932
   3rd   4597    7th  2008

It falls by about a quarter a round, about five minutes a round, and had not finished when this record was written.

Sign-off probes
---------------

To find configuration faults before the routed block exists, fill and stream-out were run on a copy of the global route database of the probe floorplan below, and some sign-off checks were run on it. equiv (with the clock gate clones and scan), size, placement, grid, macros and gatesim (every run on the synthesized and the filled netlist, from three random starts and from all ones, 523 s) passed. structure failed on ``htrans[0]``, which is unread because IDLE and BUSY are answered alike, and crossings failed on 2,604 unlisted crossings. With an [[allow]] entry and six [[crossing]] entries (the toggle and interrupt synchronizers, the two resets and their cross-domain synchronizers, and the data held by the bridge), both passed. These results are from an unrouted copy and stand for no sign-off figure.

Probe floorplan
---------------

A copy of the flow with the scaler column widened (weights 1.0, 1.0, 1.2, 5.8, 2.0 and 1.0 instead of 1.0, 1.2, 1.4, 6.0, 1.4 and 1.0) ran to global routing. It left 87 edges over capacity after 10 rounds instead of 126, but its global route timing was worse in setup (-61.1 ps, TNS -303.7 ps) and better in hold (-35.0 ps at FF). It was not taken up.

Not checked in this run: fill, stream-out and the sign-off run of the routed block, and the measured results with extracted parasitics.
