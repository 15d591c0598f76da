Placement with the waiting-subcarrier lane
==========================================

The flow reran from synthesis on commit a643982, whose RTL adds the lane's waiting-subcarrier register (commit 725e07b) to the registered read select of run 03. It was started from a database folder in which an interrupted run had left a placement older than its power grid, so the stale placement was removed and the placement stage rerun by hand; every other stage came from ``make place`` with content stamps.

From the placement report::

   slow: worst setup slack 1.4 ps, worst hold slack 11.3 ps
   fast: worst setup slack 177.1 ps, worst hold slack -10.0 ps
   setup tns max 0.0 ps, both corners
   read ports slow: worst setup slack 157.3 ps, worst hold slack 55.6 ps
   read ports fast: worst setup slack 454.1 ps, worst hold slack 23.9 ps
   cells 56486, scan flops 10131, SLVT 13.2%
   static drop VDD: 17.7 mV, 2.81% of 0.63 V (estimate)
   static drop VSS: 18.0 mV, 2.85% of 0.63 V (estimate)

=========================  ==========  ==========
figure                     run 03      run 04
=========================  ==========  ==========
worst setup slack, SS      +4.6 ps     +1.4 ps
total negative slack       0.0 ps      0.0 ps
worst hold slack, FF       -8.3 ps     -10.0 ps
read ports, SS setup       219.4 ps    157.3 ps
cells                      54,412      56,486
static drop VDD / VSS      3.1 / 3.4%  2.8 / 2.9%
=========================  ==========  ==========

The second sample register adds about 600 flops, and the worst paths remain in the scaler's score selection, with positive slack. The floorplan check passed all 66 items on this database (utilization, keep-outs, pin sides, macro orientation and order, register file region, layers, 8 chains with 1,432 or 1,433 flops on each ``clk`` chain and 97 on the ``hclk`` chain), and it rejected a copy with one weight bank mirrored.

Not checked: clock tree, routing and parasitics. Hold at FF is left to repair after the tree. The IR figures come from the flow's own analysis at placement and are estimates, not sign-off figures.
