Release 1.2
===========

Run 26 is the release run of 1.2. It is ``make signoff NUM_CORES=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` from a clean clone of commit 8ff865a, with build/ a new, empty folder, run once from synthesis to the last of the project's own checks without a stop. It started at 20:51 and gave its last result at 23:32 (2 hours 41 minutes). ``signoff run signoff/ulc_slice_saturated.toml --release`` then read the same build.

Release 1.1
-----------

The first half of the run is release 1.1's flow, whose files are those of commit aa84d79. Every database equals run 23's byte for byte (``2_floorplan``, ``2_scan``, ``3_pdn``, ``4_place``, ``5_cts``, ``5_grt_setup``, ``5_grt``, ``5_route``, ``5_eco``, ``5_vt`` and ``6_final``), and so do the views in views/. The synthesized netlist differs only in the source paths of its attributes. Sign-off and the own checks passed as in run 23::

   SIGNOFF PASS ulc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

ECO
---

The ECO started when release 1.1's own checks had ended, at 22:25, and wrote its GDS at 23:02, 37 minutes later with 8 threads. Its final database equals run 25's byte for byte, and so do its views, which are the ones committed in views/saturated/.

==========================================  ===========  ==============================================
stage                                       minutes      result
==========================================  ===========  ==============================================
patched sources and synthesis               1.7          57,240 cells
cones and patch                             1.0          151 cells added, 25 taken, 14 removed, 419 nets
route of the patch                          18.2         held route 513 s, 59 markers, 0 after 3 steps
extraction and repair                       2.1          4 slew buffers, no hold cell, 50 flops to LVT
route of the repair's 8 nets                13.6         held route 192 s, 13 markers, 0 after 3 steps
fill and GDS                                0.7
==========================================  ===========  ==============================================

The aim of 30 minutes was missed by the two routes. In each, the router's first step over the whole spliced block, which keeps every wire and lists the markers, takes about 9 minutes, however few nets changed. The patch placed the three new flops on ``clknet_leaf_68_clk``, ``clknet_leaf_82_clk`` and the clone ``u_regs/irq_enable_clock``, 4.5, 1.8 and 15.9 um from the nearest sink of their leaf, and stitched them into three ``clk`` chains, which then held 1,434 flops each and the other four 1,433.

The ECO's sign-off passed every check, with its figures recorded in runs/signoff.csv::

   SIGNOFF PASS ulc_slice_saturated: 30 passed; not applicable: antenna, levels, faults, record

The own checks on the ECO's final database and netlist passed: the abstract check (12 items, arcs within 1.9 ps), the measured results (25 items, register file region held, read ports 309.2 ps of setup and 67.4 ps of hold at SS, SLVT 14.2%), the clock report (``clk`` at FF spreads 34.1 ps from the 5th to the 95th percentile, 33.8 ps in release 1.1), the scan shift (seven ``clk`` chains of 1,433 to 1,434 flops and the ``hclk`` chain of 97) and the four-state check, each with its planted cases.

=================================  ======================  ======================
figure                             release 1.1 (run 23)    release 1.2 (run 26)
=================================  ======================  ======================
setup at SS                        +19.4 ps                +19.8 ps
hold at FF, TT, SS                 +8.2, +19.4, +30.3 ps   +7.7, +18.7, +30.3 ps
worst slew at SS                   0.275 ns                0.275 ns
port skew, clock slew              32.6 ps, 50.7 ps        32.5 ps, 51.4 ps
IR drop                            1.36%                   1.36%
cells, standard-cell area          61,853, 9,293.0 um2     61,994, 9,308.3 um2
cells added, removed, resized      -                       155, 14, 50
cells moved, nets rerouted         -                       0, 573 (goal 619)
SLVT share                         14.3%                   14.2%
power at TT                        80.93 mW                80.95 mW
throughput                         105.38 Msps             105.38 Msps
=================================  ======================  ======================

Release bars
------------

Under the release bars the ECO configuration passed every check, its record check finding the 16 figures that the run had written to runs/signoff.csv::

   PASS  frozen       11 of 11 items passed, 189 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulc_slice_saturated: 31 passed; not applicable: antenna, levels, faults

Release 1.1's configuration was not run again under the release bars in this run. Its make signoff run passed, with every database and view equal to run 23's, which did pass them. drc ran on its own sample of 77 of the die's 384 windows, as in every run.

.. image:: ../doc/images/ulc_slice_eco_run25.png

The changed nets of release 1.2 on the final database, which is run 25's byte for byte.
