First placement of the full slice
=================================

The first complete pass through the project's own stages (floorplan, scan flop swap, power grid, global placement with placement-stage repair, detailed placement) ran on the RTL of commit a86f7fa, with three lanes. It reached a legal placement after an earlier attempt had stopped in detailed placement (``DPL-0036``) with cells of ``u_scaler`` that found no site next to their fence.

Timing at SS with ideal clocks, 5% derates and 27 ps setup uncertainty:

=========================  ===========
figure                     value
=========================  ===========
worst setup slack, SS      -102.1 ps
total negative slack       -689.9 ps
worst hold slack, FF       -9.4 ps
read ports, SS setup       264.9 ps
cells                      55,729
SLVT share                 13.5%
=========================  ===========

The worst paths all ran from a lane's read address register into the register file::

   g_lane[1].u_lane/rf_address[1]  ->  weight_i[2]
   INVx1_ASAP7_75t_SL  fanout 9   77.8 ps
   BUFx5 / BUFx24 / BUFx5 tree     255 ps
   u_rf AND3 / NAND2 decode        266 ps
   OAI22, OR5, OR4 read tree       170 ps
   slack                          -102.1 ps

The read-port figure above counted only paths from the register file's own flops, so it missed these. The 6-bit address fans out to 64 select lines and 1,536 AND gates per port, and the buffer tree for that fanout takes a third of the cycle. The fix (commit 4b37467) hands the register file the lane's next address and registers the one-hot select in the register file, so the decode and its fanout move into the cycle before. The bench results were unchanged cycle for cycle.

The hold misses at FF are on the SRAM inputs and are left to hold repair after the clock tree. The static IR drop estimate of this run (18.7% on VDD) rests on a grid that was still being built and is not a result.
