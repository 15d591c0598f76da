Repair stage with the clock wires kept
======================================

Run 14 took run 12's routed block through the repair stage again (897eff5), with two changes drawn from run 13: the full route destroys the wires of every signal net and of the clock nets that the repair touched, and keeps the rest of the tree, and the repair aims at 30 ps of setup and 15 ps of hold instead of 10 ps each. The stage, fill, stream-out and views ran with eight threads, beside a build from a clean checkout (run 16), and sign-off with six.

Repair
------

The port clock balancing did what it did in run 13 (three rounds, 8 balancing buffers removed, 2 added, 2 gates moved up). Slew was repaired on the same 8 nets. One setup endpoint was below 30 ps (28.3 ps at ``g_lane[1].u_lane/round_q[7]``) and one Vt swap took the worst to 33.5 ps. Hold had 892 endpoints below 15 ps at FF, and the block grew from 63,970 to 64,829 cells, nearly all of them hold buffers. 1,712 nets counted as changed.

Route
-----

The router ended without markers after ten rounds and 50 minutes with eight threads (peak 28.7 GB)::

   23663  2712  1594  298  131  47  8  6  6  0

With the tree's wires kept, the register clocks moved by -5.6 to +1.4 ps at SS (5th to 95th percentile, mean -2.3 ps) and by -3.0 to +0.8 ps at FF against run 12's SPEF, where run 13's full route had moved them by -13.1 to +2.1 and -10.7 to +1.2 ps. Hold held: +5.1 ps at FF and +4.0 ps at SS. Setup did not. The worst path, from ``g_lane[1].u_lane/drain_active`` to ``round_q[1]``, had 33.5 ps before the route and -6.4 ps after it. Its first net, from ``_06858_`` (OR2x2, 17 loads), carries 34.4 fF on the new route against 25.3 fF on run 12's, with 44 ps of wire delay to ``_06859_`` (INVx1, 13 loads).

==============================  ====================  ====================  ====================
routed block                    run 12                run 13                run 14
==============================  ====================  ====================  ====================
setup at SS                     +27.7 ps              +1.3 ps               -6.4 ps
setup TNS                       0.0 ps                0.0 ps                -10.0 ps
hold at FF                      -16.4 ps              -5.6 ps               +5.1 ps
hold at SS                      -14.7 ps              +3.3 ps               +4.0 ps
register clocks moved at SS     none                  -13.1 to +2.1 ps      -5.6 to +1.4 ps
router markers                  0                     0                     0
cells                           63,970                64,244                64,829
SLVT                            13.4%                 13.3%                 13.2%
read ports, setup SS / FF       315.3 / 549.4 ps      302.4 / 537.0 ps      306.4 / 545.6 ps
read ports, hold SS / FF        65.9 / 22.3 ps        60.3 / 18.5 ps        66.0 / 22.5 ps
==============================  ====================  ====================  ====================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the final database of this run read ``SIGNOFF FAIL`` with 27 checks passed. Hold passes at every corner (+5.9 ps at FF, +13.8 ps at TT, +16.5 ps at SS). Slew passes (worst 0.280 ns at SS), and electrical was reported FAIL only because its pending row had nothing left to hold. Port skew is 22.1 ps at SS against 44.45 ps, clock slew 46.6 ps, static drop 1.62% on VDD and 1.40% on VSS, and drc, lvs, routing and placement pass. The one open check::

   OPEN  slack   setup/func/SS: -0.006365 ns (at least 0), g_lane[1].u_lane/drain_active$_SDFF_PP0_/QN to
                 g_lane[1].u_lane/round_q[1]$_DFF_P_/D; 2 of 22086 endpoints miss, by 0.009962 ns in all

Sign-off's SPEF and the flow's agreed to 0.1 ps on this path.

Fix
---

Setup on the routed block is taken by Vt swaps alone, in a stage of its own after the repair stage (flow/vt_swap.tcl, c3e5e81). LVT and SLVT cells of one function share their footprint and pin shapes, so a swap changes no wire and the SPEF stays valid. Flops stay LVT. The first cell swap in a session without global routes stopped in the global router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``), so the stage builds global routes first, which only serve that callback. On this run's block it swapped ``g_lane[1].u_lane/_07277_`` (OA211x2) and ``place8336`` (BUFx6f) to SLVT and took setup at SS from -6.4 to +5.3 ps, with hold unchanged (run 15).

Not run
-------

The project's own checks on this run's final database were stopped once sign-off had given its verdict, since run 15 replaces it.
