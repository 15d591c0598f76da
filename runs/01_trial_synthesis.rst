Trial synthesis and the lane count
==================================

The full-size RTL was synthesized with the project's synthesis settings (flow configuration of commit 754479e, ORFS synthesis at the SS corner, LVT and SLVT, hierarchy kept) once for each allowed lane count. The logic cells are the netlist's cells with buffers and tie cells aside, the figure that the size rule uses.

=====  =========  ===========  ======  ======================
LANES  all cells  logic cells  flops   subcarriers per second
=====  =========  ===========  ======  ======================
3      56,225     52,028       9,340   105.5 M
4      67,042     62,025       10,313  140.6 M
5      73,102     67,524       11,291  175.8 M
=====  =========  ===========  ======  ======================

A lane with its register file read port costs about 5,000 to 10,000 logic cells here, more than the plan's 4,500, and the detector (10,700) and scaler (7,400) are also above their estimates of 6,500 and 5,000. Three lanes come nearest 50,000 and still give 105.5 M subcarriers/s against the carrier's 91.7 M, so ``LANES`` is set to 3.

The LANES = 4 count comes from the flow's own synthesis run (build ``ulc_slice``), and the LANES = 3 and 5 counts from copies of the same RTL with only the package parameter changed. The netlists themselves are not kept.
