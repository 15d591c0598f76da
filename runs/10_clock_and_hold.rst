SRAM clocks, hold at global route and port clocks on the SPEF
==============================================================

Run 10 took run 09's placement through the tree and global route again, with the reconnection of left-off sinks and a fix for each cause below, and then into detailed routing. The tree and global route ran with eight threads and detailed routing with fourteen. It was tried three times: the first try's detailed routing did not converge and was stopped, the second changed the tree and was stopped at the tree stage, and the third lowered the hold margin at global route. None reached the repair stage or sign-off, so the sign-off figures of run 09 still stand.

SRAM clocks
-----------

Of run 09's 477 hold misses at FF on the SPEF, 212 were SRAM data inputs, worst ``g_wbank[0].u_wbank/u_ram/wd_in[39]`` at -54.8 ps. The SRAM's clock came 98 ps after the launching flop's::

     22   52.75   11.80   28.34  176.68 ^ clkbuf_5_31_0_clk/Y (BUFx12_ASAP7_75t_L)
      1   26.04   45.34  109.64  286.33 ^ clkbuf_ram_g_wbank_0_u_wbank_u_ram/Y (BUFx4_ASAP7_75t_L)
                  34.72    3.80  290.12 ^ g_wbank[0].u_wbank/u_ram/clk (fakeram_256x128)

The SRAM's own clock buffer stood at the SRAM pin, on the trunk net that feeds the nearest leaf. That net has 23 loads over 84 um (5.1 kOhm and 32 fF in the SPEF), and at its far end the buffer's input slew was 169 ps at FF, so the buffer took 110 ps. Timed on the placement estimate after the tree, the same SRAM clocks were 69 ps earlier (median over the SRAM inputs). Each SRAM's buffer is now a ``BUFx8`` beside the driver of that trunk net, and it drives the SRAM pin over a wire of its own (10 to 47 um). After the global-route stage's hold repair of the first try, 369 hold buffers stood in chains that end at the 995 SRAM inputs, so the SRAM inputs are no longer where most hold buffers go.

Hold at global route
--------------------

The other hold misses were flop inputs whose capture clock came later on the SPEF than in the tree stage's estimate (40 ps at the median of the scan inputs). The global-route stage now writes its parasitics as SPEF after its setup repair, and a second session reads them back (new nets on the placement estimate), repairs hold, routes every net again, and repairs setup and slew once more on the new routes. In the session that holds the global routes the SPEF cannot be read back (EST-0104).

First try, with a hold margin of 15 ps. Its first version legalized the 3,973 hold buffers with every cell free. That moved 41,340 cells, and the next global route read -351.4 ps of setup, with an ``INVx1`` on a reset fanout net driving 45 fF at 440 ps of slew. With the cells that existed before the repair locked while the hold buffers are legalized, and a setup and slew repair after the global route, the stage ended at -3.0 ps of setup at SS and -2.6 ps of hold at FF on its global routes (run 09: -24.8 and -43.0 ps), with 70,197 cells and 12.6% SLVT. Detailed routing of that block did not converge::

   31092  10958  9850  4393  3790  3413  3272  3106

after eight rounds and 80 minutes with fourteen threads (run 09: 26191 7065 5666 975 486 ... 0 in 17 rounds and 51 minutes), so it was stopped. The global route after the hold repair had 503 edges over capacity against 3 before it, most of them in the two areas north and south of the weight banks ``WB0`` and ``WB1`` (x 160 to 200 um), and one 20 um bin north of them held 528 hold buffers. The tree stage had already put in 5,156 hold buffers and the global-route stage put in 3,973, where 439 endpoints were below zero at FF before its repair and 3,202 were below the 15 ps margin.

Second try: the tree builder was run without ``-no_insertion_delay``, so that it would count each gate's delay to its flops. Hold before the tree stage's repair got worse (-73.4 ps and 3,352 endpoints, against -64.0 ps and 2,998) and the repair took 6,496 hold buffers against 5,156, so the change was reverted.

Third try: the hold margin at global route is 5 ps.

Third try: 589 endpoints were below the 5 ps margin, and the repair took 1,012 hold buffers. The global route after it had 66 edges over capacity (503 in the first try), read -87.5 ps of setup and -6.4 ps of hold at FF, and after the setup and slew repair (129 buffers for 89 slew violations, 1,209 resized cells of which 1,071 were Vt swaps, 64 buffers) the stage ended at +3.0 ps of setup at SS with no negative endpoint and -6.4 ps of hold at FF on its global routes, with 67,154 cells and 13.9% SLVT. Detailed routing of that block took all 30 rounds (91 minutes with fourteen threads) and ended at 4 markers, M2 to M4 spacing and end-of-line markers at about (188, 131) um, north of the weight banks where the first try's global route was most crowded::

   27234  7923  6775  1361  851  683  620  472  403  408  220  165  148  105  93  25  16  18  9  9  9  5  5  5  5  5  5  4  4  4

On the SPEF the stage report reads -61.4 ps of setup at SS (TNS -483.1 ps), -15.7 ps of hold at FF and -26.2 ps at SS (run 09: -72.1, -54.8 and -29.0 ps). The gap between the global route's setup and the SPEF's grew to 64 ps (run 09: 47 ps). The repair stage, which also routes the markers' nets again, was not run.

============================  ================  ================  ================
global-route stage            run 09            run 10, first     run 10, third
============================  ================  ================  ================
hold margin                   none              15 ps             5 ps
hold buffers at this stage    none              3,973             1,012
overflow, last full route     17                503               66
setup at SS, stage end        -24.8 ps          -3.0 ps           +3.0 ps
hold at FF, stage end         -43.0 ps          -2.6 ps           -6.4 ps
cells                         66,187            70,197            67,154
============================  ================  ================  ================

Port clocks
-----------

u_rst_clk/second and the output clones of ``u_chain/u_out_gate`` came out late on run 09's SPEF because the tree stage had delayed them. On its placement estimate they were early, and they got one or two balancing buffers each. The repair stage now balances the port registers of ``clk`` again on the SPEF, against their mean and within 20 ps of it, for up to five rounds: a late group loses its balancing buffer, or without one its clone's clock pin (or up to four registers of a plain leaf) moves to the net that feeds its leaf, and an early group gets a buffer. On run 09's routed block, timed by the stage itself, this took the port registers from 346.9-447.1 ps to 352.2-382.1 ps (mean 362.5 ps). A try of the balancing in the global-route stage, on the global routes' SPEF, stopped every later repair in that session with EST-0104, so the balancing runs on the routed block only.

Incremental global route in the repair stage
--------------------------------------------

On run 09's routed block, ``global_route -start_incremental`` after the repair and ``-end_incremental`` after the legalization and the wire removal of 4,997 nets had not ended after 13 minutes and was stopped, where a fresh global route of the whole block takes about 3 minutes. The repair stage keeps the fresh global route.

Not run
-------

The repair stage, fill, stream-out and sign-off of this run. The routed picture of run 09 stands.
