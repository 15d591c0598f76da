ECO route repaired in the block
===============================

Run 25 continues run 24 in the same build, from run 24's patched database (``7_patch.odb``), which was not made again. It replaced the keep-out and neighbour rounds of the held-net route by one held route and a rule repair of the spliced block by the detailed router itself, added a slew repair to the ECO's repair stage, and took the ECO through its final database, its views, its sign-off and the project's own checks.

Route
-----

Probes on run 24's spliced block (the held route of try e, with its 110 markers) showed how the detailed router treats a block whose nets are all routed. Its default schedule's first round kept every wire and ended with 59 violations in 14 minutes, the same figure and the same wire length as a single step in rip-up mode 3. A single step in mode 2 then rerouted only the nets near those markers and left 4 violations, and 44 nets differed from the spliced block. The ECO route is now one held route of the changed nets on M2 to M7 and, on the spliced block, where every net is an ordinary net again, one step in mode 3 followed by steps in mode 2 until no violation is left (eco/route_splice.tcl)::

   route_splice: held route took 509 s
   route_splice: 419 nets spliced with 20665 shapes, 0 block vias created
   route_splice: 59 violations in the spliced block
   route_splice: repair step 1, 4 violations
   route_splice: repair step 2, 4 violations
   route_splice: repair step 3, 0 violations

The held route ended clean after nine router rounds (1,328, 170, 123, 18, 14, 14, 2, 2 and 0 violations), as in try e of run 24, and its wiring was the same shape for shape. The repair moved 39 nets that the patch had not changed. Five are clock nets: the tree's root and three upper nets (``clknet_0_clk``, ``clknet_1_0_0_clk``, ``clknet_1_1_0_clk``, ``clknet_2_2_0_clk``), which carry the tree's double-spacing rule that the held wires do not show to the router, and one gated leaf (``u_det/word_gated_clk_19``). Every ``clk`` register's arrival moved by about +0.5 ps at SS through them. On the stage's SPEF the 537 port registers' clock arrival at SS moved by -0.4 to +1.0 ps against release 1.1 (mean 353.6 to 354.2 ps), and the 30 sinks of the three leaves that gained a flop kept at least 178.2 ps of setup at SS and 9.0 ps of hold at FF on every path that they launch or capture. ``make eco-route`` took 20 minutes with 8 threads.

Repair stage and first sign-off
-------------------------------

The repair stage found no hold endpoint below its 5 ps margin at FF and took 50 of the 52 SLVT scan flops back to LVT. Two stay in SLVT, because in LVT a path that they launch or capture would keep less than the stage's 20 ps of setup margin at SS::

   eco repair: 50 SLVT flops back to LVT, 2 kept in SLVT
   eco repair: kept in SLVT g_lane\[1\].u_lane/issue_address\[3\]$_DFF_P_ (9.6 ps launched, 167.6 ps captured in LVT)
   eco repair: kept in SLVT u_chain/in_symbol\[2\]$_DFF_P_ (52.5 ps launched, 17.1 ps captured in LVT)

With no delay cell the final database was the repair stage's, and the ECO's sign-off failed on slew alone::

   FAIL  electrical   7 of 13 items passed, 250 s
         fail slew/func/SS: 10 pins over; worst u_regs/eco_61/B 0.4907 ns (at most 0.32), u_regs/_4105_/Y 0.4071 ns (at most 0.32)

Three start cells had gained a far load through the patch: ``u_regs/_4105_`` and ``u_regs/_4103_`` feed new gates of the register read cone, and the scaler flop ``row_low[54]`` feeds the scan input of the new flop ``irq_enable[4]``, which the stitch placed behind it. Since no start cell may be resized, the repair stage now gives the new loads of each changed net over 288 ps (the limit less 10%) a ``BUFx4`` of their own beside the driver, so that the start cell keeps its old load::

   eco repair: u_regs/_1983_ slew 332.8 ps, 1 new loads behind eco_slew_013664
   eco repair: u_regs/_1985_ slew 490.7 ps, 1 new loads behind eco_slew_113665
   eco repair: u_regs/net8113 slew 299.6 ps, 4 new loads behind eco_slew_213666
   eco repair: u_scaler/_00457_ slew 350.7 ps, 1 new loads behind eco_slew_313667
   eco repair: 4 cells added, 8 nets to route

The route of those 8 nets took the same two steps: a held route of 188 s, 13 violations in the spliced block, and 0 after three repair steps. The ECO's sign-off on the final database that followed passed every check but the record, since runs/signoff.csv had no row for the ECO yet (30 passed, antenna, levels and faults not applicable)::

   PASS  electrical   13 of 13 items passed, 241 s
   PASS  frozen       11 of 11 items passed, 178 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

=================================  ======================  ======================
figure (sign-off)                  release 1.1 (run 23)    run 25
=================================  ======================  ======================
setup at SS                        +19.4 ps                +19.8 ps
hold at FF, TT, SS                 +8.2, +19.4, +30.3 ps   +7.7, +18.7, +30.3 ps
cells, standard-cell area          61,853, 9,293.0 um2     61,994, 9,308.3 um2
cells added, removed, resized      -                       155, 14, 50
cells moved, nets rerouted         -                       0, 573 (goal 619)
port skew, clock slew              32.6 ps, 50.7 ps        32.5 ps, 51.4 ps
IR drop                            1.36%                   1.36%
power at TT                        80.93 mW                80.95 mW
throughput                         105.38 Msps             105.38 Msps
=================================  ======================  ======================

Sign-off counts 573 rerouted nets. Compared shape for shape with release 1.1's final database, 492 nets differ: the 423 nets that the patch and the repair stage changed (419, and the 4 new buffer outputs) and 69 others, which the two rule repairs moved (39 and 30). Either count is within the goal's 619.

The rest of that first sign-off passed, frozen and the goal included (cells added 151, removed 14, resized 50, moved 0, nets rerouted 536 against the goal's 619). The record check failed only because runs/signoff.csv had no row for the ECO yet. Of the own checks, ``make measure`` missed the chain pin order, since it looked for the floorplan's pin order file in the ECO's build folder; the ECO's checks now read release 1.1's. With that, measure, the clock report, the scan shift (seven ``clk`` chains of 1,433 to 1,434 flops and the ``hclk`` chain of 97) and the four-state check passed on the ECO's netlist, each with its planted cases.

.. image:: ../doc/images/ulc_slice_eco_run25.png

The changed nets' wires on the final database of run 25, coloured by layer (M2 blue, M3 red, M4 green, M5 yellow, M6 magenta, M7 cyan), with the new cells in white and the SRAMs as outlines: the saturation flag beside the north port registers, the register block in the east, and the long nets between them. The picture comes from eco/picture.tcl and eco/picture.py, which ``make eco-final`` now runs, and was made here by hand from the same scripts.

Not run
-------

The slew repair was first run by hand with the stage's script on the routed database of ``make eco-route``, and the route of its 8 nets with the route stage's script, because the make rules would have routed the patch again after the scripts' other edits. The release run builds every stage from a clean checkout.
