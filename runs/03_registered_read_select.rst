Placement with the registered read select
=========================================

The flow reran from synthesis on the RTL of commit 4b37467, in which the register file registers its one-hot read select from the lane's next address (run 02 gives the cause). Floorplan, power grid and placement scripts were those of commit a643982.

From the placement report (SS with ideal clocks, 5% derates, 27 ps setup uncertainty; FF for hold)::

   slow: worst setup slack 4.6 ps, worst hold slack 11.2 ps
   fast: worst setup slack 185.7 ps, worst hold slack -8.3 ps
   setup tns max 0.0 ps, both corners
   read ports slow: worst setup slack 219.4 ps, worst hold slack 56.4 ps
   read ports fast: worst setup slack 493.0 ps, worst hold slack 24.5 ps
   cells 54412, scan flops 9528, SLVT 13.0%

=========================  ==========  ==========
figure                     run 02      run 03
=========================  ==========  ==========
worst setup slack, SS      -102.1 ps   +4.6 ps
total negative slack       -689.9 ps   0.0 ps
worst hold slack, FF       -9.4 ps     -8.3 ps
read ports, SS setup       264.9 ps    219.4 ps
cells                      55,729      54,412
=========================  ==========  ==========

The worst paths are now the scaler's score multiplexing and the fabric register read path, both with positive slack. The core is 233.3 x 146.9 um (1.59:1) at 51.5% utilization from the synthesized area. The read-port figures now count every path that ends at a lane weight register, so they include the select flops.

Not checked in this run: the clock tree, routing, parasitics and hold repair. The remaining hold misses at FF are on SRAM inputs, for hold repair after the tree. The static IR drop estimate (3.1% on VDD, 3.4% on VSS, against 3%) rests on the placement-stage grid and the flow's own analysis, and is not a sign-off figure. The lane change of the next commit (a waiting subcarrier register) came after this run and is not in its netlist.
