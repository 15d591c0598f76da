Clock tree with clock gate clones
=================================

The first clock tree was built on the placement of run 04 with the tree builder's defaults for gated clocks. Each of the 136 clock gates then got a tree of its own below it, and the builder balanced the gated and free registers by inserting delay buffers ahead of the free ones. The gates clock between 100 and 384 flops each, spread over their units, so the trees below them were four to five levels deep.

From the tree stage, with placement parasitics at SS::

   Clock clk
     478.3 source latency u_scaler/phase[4]$_SDFF_PP0_/CLK ^
    -189.8 target latency u_scaler/u_low_gate/u_icg/CLK ^
   ...
     363.5         network latency u_scaler/low_half[68]$_DFF_P_/CLK
             574.6 network latency g_sbuf[1].u_sbuf/u_ram/clk

   worst slack max -157.5
   worst slack min -113.1

Every enable reached its gate almost 300 ps early against the gate's clock pin, and 64 delay buffers put the free flops at 480 ps. The SRAMs, taken off the tree and hung on the nearest leaf, loaded that leaf to a 115 ps slew.

The stage now splits every gate by location into ICGx3 clones of at most 16 flops each, placed at their flops' centre, and builds trees for the two port nets only, so that each clone drives its flops directly as a leaf of the main tree. Each SRAM gets a BUFx4 of its own beside its clock pin, fed from the net that drives the nearest free leaf buffer. Buffers that the tree's wire repair takes in SLVT are swapped to LVT.

Probes of the tree alone (placement parasitics, before repair, SS):

=========================================  ============  ===========  ===========  ==========
tree                                       clk flops     worst setup  worst hold   delay bufs
=========================================  ============  ===========  ===========  ==========
stock, with or without level balance       363 to 480    -157.5 ps    -113.1 ps    40
stock, no insertion delay                  243 to 572    -53.3 ps     -207.5 ps    0
clones of 24, trees below the gates        320 to 440    -199.3 ps    -58.1 ps     56
clones of 16 as leaves, insertion delay    300 to 400    -257.7 ps    -51.7 ps     1
clones of 16 as leaves, no insertion       300 to 400    -218.2 ps    -56.9 ps     0
=========================================  ============  ===========  ===========  ==========

With the clones as leaves, about 96% of the ``clk`` flops lie between 320 and 380 ps. The remaining setup misses were gating checks whose enables now fan out to a dozen clones through one weak buffer (a 327 ps slew and a 125 ps setup time at the gate), which repair then buffered. The full stage (tree, repair and two rounds of hold repair, 632 clones) ended at +0.7 ps setup and +6.3 ps hold, with 5,547 hold buffers over the two rounds. The flow leaves ``scan_en`` free, so these include the shift paths between chain neighbours; how they split between shift and functional paths was not counted.

Not checked at this point: routing, extracted parasitics and sign-off's clock checks. The run that follows it rebuilt the block from the RTL with the reset first flag and with the wider register file region.
