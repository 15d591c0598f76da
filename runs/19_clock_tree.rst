Run 19: clock tree and hold repair
==================================

Run 19 takes the placement of release 1.0 (run 17, whose placement stages it shares byte for byte) through a changed tree stage, hold repair on the global routes only, and a repair stage that keeps the routed wires when it has nothing to repair. It is ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` in a build that held run 17's synthesis and placement, from the tree stage on, at commit feaa0c8.

Release 1.0 measured
--------------------

``make clock-report`` (scripts/clock_report.tcl) on run 17's final database, with sign-off's SPEF of each corner and the activity of its workload bench. Arrival is the late arrival at each register clock pin, counted from the ``clk`` port with its driving cell and the SDC's derates, so it lies about 7% above sign-off's port skew figures. The 49 ps and 30 ps of the plan's earlier figures were read on run 12 in another way::

   register clock arrival (ps)
   clock  group  corner  count  min    p5     median  p95    max    mean
   clk    flops  SS      10036  279.2  318.4  348.8   375.3  398.5  347.9
   clk    flops  TT      10036  210.4  240.4  262.2   285.3  304.9  262.3
   clk    flops  FF      10036  171.2  195.3  213.0   235.0  252.3  213.8
   clk    SRAMs  FF      9      183.6  184.8  201.3   211.9  215.2  199.6

   clk arrival by half of the core, mean in ps
   group  corner  west   east   east-west  south  north  north-south
   flops  SS      334.7  357.4  22.7       348.2  347.6  -0.6
   flops  FF      204.4  220.6  16.2       213.0  214.5  1.5

   hold cells (holdN under any module, eco_hold_R_N), areas in um2
   stage        present  area    new   new area  new, in the final one
   5_cts        3361     245.02  3361  245.02    3361
   5_grt        3398     247.71  37    2.70      37
   5_eco        4254     310.12  856   62.40     856
   6_final      4254     310.12  0     0.00      0

   clock network cells, areas in um2
   kind                             count  area
   SRAM clock buffers               9      1.57
   clock gate clones                762    222.20
   clock gates                      136    39.66
   other buffers (wire)             1      0.15
   port register balancing buffers  83     7.16
   tree buffers                     481    87.07
   tree load cells                  307    29.73
   total                            1779   387.54

   power at TT (mW)
   group                     internal  switching  leakage  total   share of logic
   clock network             3.377     3.292      0.006    6.675   38.5%
   hold cells                0.088     0.079      0.004    0.171   1.0%
   rest of the logic         6.475     3.860      0.173    10.509  60.6%
   logic (total less SRAMs)                                17.356  100.0%

The clock network power equals sign-off's ``clock_power_mw`` of run 17 (6.675 mW). The logic total is 0.29 mW below sign-off's 17.64 mW, a difference that was not traced. Sign-off adds the specification's SRAM allowance of 37 mW to its total, which the script leaves out.

Where the spread comes from
---------------------------

scripts/clock_levels.tcl times one corner alone and scripts/clock_levels.py groups the clock pins by their depth from the ``clk`` port. On run 17's final database with sign-off's FF SPEF (arrival at the input of each level, ps)::

   level  pins   min     p5      median  p95     max     east-west
       0     1    15.4   15.4   15.4   15.4   15.4          port buffer
       1     1    38.9   38.9   38.9   38.9   38.9          tree root
       2     2    64.3   64.3   64.6   64.9   64.9     0.6
       3     4    84.2   84.2   86.3   87.2   87.2     1.6
       4     8   107.6  107.6  110.2  120.4  120.4     6.8
       5    32   128.1  128.3  135.1  149.9  150.0    11.4
       6   438   150.8  154.3  169.1  186.9  195.9    15.6   leaf buffers
       7  1465   171.2  175.9  195.3  213.3  226.2    16.0   clones, plain flops
       8  9345   183.9  196.8  213.8  235.4  252.3    16.3   flops behind clones

The H-tree is even down to its second level and then parts. One branch buffer of the east half (``clkbuf_3_4_0_clk``) stands 54 um from its driver where its sibling stands 22 um away, since the builder moves its buffers off the SRAMs, and its four level-5 buffers get the clock at 147 to 150 ps where most of the others get it at 128 to 141 ps. The means of the flops below the 32 level-5 buffers spread by 32.9 ps (5th to 95th percentile), and the flops below one of them lie -14.6 to +9.4 ps about its mean, with leaf clusters of up to 50 um in diameter. The gate clones add 12.8 ps with 1 to 3 flops and 22.6 ps with 16 or more, so a clone's delay varies by 10 ps with its load. The flops of one leaf lie within 2.8 ps of their group's mean. All 10,032 ``clk`` registers hang below the tree's root, none on the port net. The SRAM clock buffers put the SRAMs at 183.6 to 215.2 ps, inside the flops' range.

On the tree stage's placement estimate the leaf buffer inputs spread by 17 ps and the halves by 4.7 ps, and on the global routes (run 17's 5_grt_setup SPEF) the leaf means spread by 38.4 ps. A leaf's mean moved from the global routes to the final SPEF by 6.3 to 21.0 ps (5th to 95th percentile), so a tree balanced on the global routes to better than about 15 ps is not held by the detailed route.

Tried at the tree stage
-----------------------

Each try ran the tree stage on run 17's placement and was read on the global routes at FF (leaf group means, 5th to 95th percentile).

Sizing. Each leaf buffer and the buffer above it were sized towards a common target. A resized cell's nets fall back to a placement estimate, which read one leaf 15 ps early, so every step needs a fresh estimate of the global routes. With that, a leaf's size moved its flops by 3 ps at most and the size of a first-level buffer moved its half of the core by -1.5 to +2.8 ps, and the leaf spread rose from 31.6 to 44.4 ps. Sizing alone cannot balance this tree.

Delay buffers. A tree buffer whose flops arrive early against the others of its depth got a chain of ``BUFx4`` at its input, depth by depth, and the leaves after them a ``BUFx2`` chain (flow/clock_balance.tcl, ``ULC_CLOCK_BALANCE = 1``). The depths took the spread from 31.9 to 27.3 ps with 5 buffers. Buffers before single leaves left it at 25.0 ps and buffers behind them at 30.4 ps, because a leaf that got one came out beyond the target. Carried to the global-route stage, the depth balancing cost 39 ps of setup (-11.5 against +27.8 ps) and took 3,135 hold buffers against 2,839, so it stays off.

Adopted. The tree builder no longer adds dummy loads, the port registers are not balanced at the tree stage, and hold is not repaired on the tree stage's placement estimate. On the global routes the flop spread at FF fell from 41.9 ps (run 17) to 35.8 ps and the gap between the halves from 18.0 to 10.5 ps.

Clusters. Left to its own choice, the builder made 436 leaf buffers, most of them driving two or three gates, under 481 tree buffers. With clusters of up to 12 sinks within 25 um (``-sink_clustering_size 12 -sink_clustering_max_diameter 25``) it made 150 leaves, most of them with 12 sinks, under 184 tree buffers. Through the global-route stage of run 19 this gave a flop spread of 36.9 ps at FF, halves 7.7 ps apart, 1,324 hold buffers, 61,223 cells, +38.1 ps of setup and +10.1 ps of hold, and the clock network's power at TT fell from 6.03 to 4.48 mW (run 17's activity). Run 20 takes these clusters.

Hold repair
-----------

On run 17, endpoints with less than 10 ps of hold at FF on the global routes lost at most 7.5 ps on the routed SPEF at the 1st percentile, and the 80 endpoints below zero on the routed block had been below zero on the global routes already (69 of them ``u_rf`` row bits). Hold is therefore repaired only on the global routes, with a margin of 10 ps, once before the new global route and once after its setup repair. Both passes may use the kit's hold buffers ``HB1xp67`` to ``HB4xp67``. On run 19's global routes 1,477 endpoints took 1,392 of them, where ``BUFx2`` alone had taken 2,839, and the second pass added 50::

   5_grt   slow: worst setup slack 38.6 ps, worst hold slack 16.2 ps
           fast: worst setup slack 157.0 ps, worst hold slack 0.2 ps
           cells 61623, scan flops 10131, SLVT 12.8%

Routed block and repair stage
-----------------------------

The detailed route ended clean after 12 rounds (24,478, 5,412, 4,530, 545, 119, 69, 51, 27, 11, 6, 6, 0 markers). On its SPEF the routed block read -2.0 ps of setup at SS and -7.5 ps of hold at FF, so 7.5 ps of the 10 ps margin were lost to the detailed route on the worst endpoint.

The repair stage then balanced the port registers, which the tree stage no longer did. In five rounds it delayed 35 leaf and clone groups and moved 16 clones to the net above their leaf, which took the port registers from 282.8 to 375.5 ps to 310.5 to 349.2 ps at SS and hold at FF to -41.2 ps. With the repair of 15 slew buffers, 2 Vt swaps and 520 new hold cells (the resizer's summary line names 162), 1,155 nets had changed, and every signal net was routed again (24,820 markers in the first round, 0 after 12 rounds). On the new SPEF the block read -14.3 ps of setup and -4.9 ps of hold. The Vt swap stage swapped 4 cells for setup (+6.7 ps), and its route of the 10 nets that had lost their wires stopped in the first round with DRT-1231 on ``g_lane[2].u_lane/round_q[17]$_DFF_P_/SE``, a pin of an unchanged flop, the fault that the repair stage had met on run 12's block (runs 13 and 18). The run ended there, without a final database or sign-off.

=================================  ======================  ======================
figure                             run 17 (release 1.0)    run 19
=================================  ======================  ======================
hold cells after global routing    3,398 (247.7 um2)       1,442 (147.1 um2)
cells after global routing         63,970                  61,623
setup at SS after global routing   +50.4 ps                +38.6 ps
hold at FF after global routing    -8.9 ps                 +0.2 ps
routed block, setup / hold         +27.7 / -16.4 ps        -2.0 / -7.5 ps
repair stage                       856 hold cells, new     520 hold cells, new
                                   route                   route
Vt swap stage                      +4.4 ps at SS           stopped, DRT-1231
=================================  ======================  ======================

The global-route figures are the stage reports' (run 17) and the stage log's (run 19), both on global-route parasitics. Run 17's routed block reads +27.7 ps and -16.4 ps in its stage report.

``make clock-report`` on the repaired block (5_eco.odb with its own SPEF at every corner, run 17's activity), against run 17's final database on sign-off's SPEF::

   figure                                 run 17 final     run 19 repaired block
   clk flops at FF, p5 to p95             195.3 to 235.0   191.7 to 228.3 ps
   clk flops at SS, min to max            279.2 to 398.5   279.9 to 392.7 ps
   east less west at FF                   16.2             11.3 ps
   hold cells                             4,254 (310.1)    1,962 (200.2 um2)
   clock network cells                    1,779 (387.5)    1,424 (353.6 um2)
   clock network power at TT              6.675            5.848 mW
   logic power at TT                      17.356           16.367 mW

Not run or not met
------------------

Run 19 has no final database, so sign-off, the views and the clock report of a final block were not run. The clock spread at FF on its global routes, 35.8 ps from the 5th to the 95th percentile, misses the target of 25 ps, and the halves are 10.5 ps apart against 10 ps. Balancing the tree with delay buffers, the only lever that moved the spread, cost setup and hold buffers at the global-route stage and was not carried further. The port registers must be balanced before routing, which run 20 does again.
