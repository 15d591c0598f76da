Repaired routed block: estimates, grid, tree and repair stage
==============================================================

Run 09 took the frozen netlist through the whole flow again from the floorplan with one change for each class of miss of run 08, and for the first time through the repair stage on the routed block. Placement, tree and global route ran with eight threads, detailed routing and the repair stage with twelve.

Repair stage
------------

Every version of the repair stage in run 08 stopped in repair_timing with RSZ-0074::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regs/place5422/Y' and net
   'u_regs/net5422' at grid (183255, 93765): found route to 1 pins, expected 12

A fresh global route of the whole routed database before the repair stopped the same way on another net (``net761``, 26 of 31 pins), so the global router's routes of a detailed-routed database miss pins on some nets whichever way they are made. The stage now loads no global routes until its edits are done: changed nets are timed on placement estimates and every other net on the SPEF of each corner. After the edits and the legalization of new and resized cells, a fresh global route gives the new nets their guides, the wires of every changed net and of every net in the router's last markers are destroyed, and the detailed router routes those nets while the others keep their wires. Tried on run 08's routed block (with the estimates of run 08), the stage took setup at SS from -109.0 to -52.2 ps and hold at FF from -31.5 to +4.8 ps on the SPEF extracted afterwards, with 327 hold buffers. Its detailed routing took 50 minutes with six threads, since the router's first round passes over the whole die, and ended at the same 2 M4 markers that run 08 had.

Parasitic estimates
-------------------

scripts/correlate.tcl compared the placement and global-route estimates with the SPEF of run 08 net by net. Placement gave 0.85 of the extracted capacitance and 0.78 of the resistance over all 64,581 routed nets, and 0.55 of the load slew on nets of 31 loads and more; the global route matched the capacitance over all nets but was 6% low on the long nets, and the platform's capacitance per um was 5 to 17% low on M3 to M7. The flow now uses the fitted capacitance per layer for global routes, a placement wire scaled by the placement ratios, a fanout ceiling of 30 in every repair, and a setup margin of 50 ps and a slew margin of 20% after global routing. The figures and the derivation are in the plan's Parasitic estimates section.

====================================  =========  ==========  ==========
run 08 netlist at SS                  placement  global rt.  SPEF
====================================  =========  ==========  ==========
platform estimates, WNS               +0.2 ps    -38.5 ps    -109.0 ps
fitted estimates, WNS                 -99.5 ps   -60.2 ps    -109.0 ps
====================================  =========  ==========  ==========

Static drop
-----------

The drop of run 08 was split element by element on a resistor deck of its grid (written by OpenROAD and solved outside it), for the worst VDD node beside ``clkbuf_leaf_7_clk``: 25.2 of its 31.6 mV lay in the M9 straps, 5.5 mV of it within 4 um of a feed point, against 1.7 mV in M8, 1.3 in M7, 1.1 in M6, 0.8 in M4 and M5, 0.5 in the rails and 1.1 in all vias together. Each bump's 4.9 mA entered one 1.6 x 1.6 um square of a 0.4 ohm a square strap. The feed model now gives each bump its 16 um pad along the straps under it, and with that the M5 and M6 straps went from 2.7 um to 5.4 and 10.8 um. On run 08's placement, rebuilt with the new grid, sign-off's ir read 1.34% on VDD and 1.63% on VSS.

Clock tree and pins
-------------------

Clock gate clones are limited to 30 um as well as 16 flops (762 clones). After the tree, the port registers of ``clk`` are balanced by clock buffers in front of the early groups: on this run's tree their arrival went from 309.2-381.7 ps to 362.3-388.2 ps at SS on placement estimates, in three rounds. The two sample buffers of each column stand 0.288 um apart, since the spacing markers of run 08 lay between the upper macro's lowest pin and the lower macro's M4 obstruction.

Stages
------

===================  ==========  ==========  ==========  ========  ======  ========
stage                WNS (SS)    TNS         hold (FF)   overflow  DRC     cells
===================  ==========  ==========  ==========  ========  ======  ========
placement            +0.05 ps    0.0 ps      not timed   none      none    1,232 repair buffers
clock tree           +0.2 ps     0.0 ps      +1.6 ps     none      none
global route, first  -178.5 ps                          17
global route         -24.8 ps    -176.0 ps   -43.0 ps    17        none    66,187
detailed route       -72.1 ps    -956.3 ps   -54.8 ps              0       66,187
===================  ==========  ==========  ==========  ========  ======  ========

Routed stages read the SPEF written in the extraction stage. Detailed routing took 51 minutes with twelve threads (peak 28.5 GB) and converged to no marker::

   26191  7065  5666  975  486  271  191  157  138  75  55  38  7  2  2  2  0

The gap between global route and SPEF fell from 81 ps (run 08) to 47 ps.

Repair stage on run 09
----------------------

The repair stage repaired 5 slew violations (1 buffer), 40 setup endpoints (11 resized cells) and 1,289 hold endpoints (686 hold buffers), and sent 5,123 nets to be routed again. Its detailed routing did not converge::

   63547  21910  19869  17727

after four rounds and 45 minutes with twelve threads (peak 32.3 GB), against 9,787 and 868 after the first two rounds of the trial on run 08, so it was stopped. The stage's fresh global route runs without the layer adjustment of the global-route stage and ended with congestion (GRT-0115), and its guides came to 914,015 um against 722,946 um of routed wire, A trial of the same stage on run 09's routed block with the global-route stage's layer adjustment (0.25 on M2 to M7) before that global route ended its first round with exactly 63,547 markers again and was stopped, so the adjustment is not the cause. The cause has not been found; the next candidates are the number of changed nets (686 hold buffers, against 327 on run 08) and the kept nets' wires, which the fresh guides do not follow. Fill and stream-out took the routed database (``ULC_FINAL_SOURCE = 5_route``).

Sign-off
--------

``make signoff ULC_FINAL_SOURCE=5_route SIGNOFF_ARGS=--record`` (both modes, SS, TT and FF) ended SIGNOFF FAIL with 17 checks passing. The new failures all come from one defect of the tree stage: the tree builder left the clock pin of the gate clone ``u_det/g_sum[1].u_sum_gate/u_icg_9`` unconnected, so four power-sum flops of the detector had no clock::

   structure  undriven : 1 undriven nets and pins not listed under [[allow]] what = "undriven":
              u_det.g_sum[1].u_sum_gate.u_icg_9.CLK
   gatesim    final/test=workload,seed=1 : BENCH FAIL head beat of symbol 0 subcarrier 0:
              layer 0 I is 27241, expected 42340

The clone's clock pin was on ``clk`` before the tree and had no net after it, in the stage's own run and again when the tree was built alone on the same placement. The tree stage now hangs every sink of a port net that the builder left off on the nearest ungated leaf (it found this one, 0.6 um from ``clkbuf_leaf_18_clk``), but the stages from the tree on have not been run again with it.

=============================  ==========================================  ==========================================
check                          run 08                                      run 09
=============================  ==========================================  ==========================================
routing                        2 M4 markers                                pass, no marker
setup at SS                    -109.0 ps, 61 endpoints                     -72.1 ps, 34 endpoints (not repaired)
hold at FF                     -32.0 ps, 329 endpoints                     -54.8 ps, 477 endpoints (not repaired)
slew                           423 pins over 0.32 ns, worst 0.594 ns       19 pins, worst 0.465 ns
clock slew at TT               111.2 ps on 158 pins                        46.0 ps, pass
port skew at SS                70.6 ps, 88 of 538                          78.3 ps, 28 of 538 (u_rst_clk/second late)
static drop                    4.51% VDD, 4.52% VSS                        not measured (workload fails)
gatesim, equiv, rtl,           pass                                        fail, the unclocked clone
structure, crossings,
constrained, power
drc, lvs                       pass                                        pass
=============================  ==========================================  ==========================================

The project's own checks of the final database ran in the same target: the abstract check (12 layout items and every Liberty arc at SS and FF within 5 ps, 0 missed, and the three planted cases rejected), the measured items (25 items, 0 missed: read ports 304.3 ps setup and 62.9 ps hold at SS, 543.3 and 22.4 ps at FF), and the four-state reset check of the final netlist, which passed and rejected its unreset case. The scan shift simulation of the final netlist timed out, since the four unclocked flops stop one chain, and ``make signoff`` ended there with its error. Every miss has a row in signoff/pending, and a second whole run with those rows (``--out build/signoff/run09_pending``) ended SIGNOFF OPEN with 19 checks passing.

Not run
-------

The stages from the tree on with the reconnection of left-off sinks, the repair stage to its end, and the static drop of this run's placement. The routed picture is doc/images/ulc_slice_routed_run09.png.

.. image:: ../doc/images/ulc_slice_routed_run09.png
