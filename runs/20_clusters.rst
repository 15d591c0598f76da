Run 20: sink clusters, port registers after the tree, hold margin 15 ps
=====================================================================

Run 20 takes run 17's placement through the tree and global-route stages of commit 685b0a2 and on through routing and sign-off with the repair stage of commit b7ff03d. The tree and global-route stages ran as ``make global-route NUM_CORES=4`` in a second checkout with the same flow files, and the build then moved to the main checkout, its stamps rewritten to the new paths with unchanged hashes. From there it is ``make signoff NUM_CORES=14 SIGNOFF_CORES=14``. The first repair stage (685b0a2) was stopped by hand before its new route. The views step of the last ``make signoff`` found the tree stage's comments changed by commit bab430e and started that stage again; it was stopped before writing anything, the flow files of b7ff03d were put back for the rest of the run, and the stamp and the dates of the stage databases were restored, so that the views and sign-off read the databases built before.

Changes against run 19
----------------------

The tree builder clusters its sinks in groups of up to 12 within 25 um, which gave 150 leaf buffers under 184 tree buffers where its own choice had given 436 under 481 (runs/19_clock_tree.rst). The port registers are balanced after the tree on the placement estimate again, as in release 1.0, since run 19's repair stage changed 1,155 nets of the routed block when it had to balance them alone. Hold is repaired on the global routes with a margin of 15 ps instead of 10, since run 19 went from +0.2 ps after the global-route stage to -7.5 ps on its routed block.

Global-route stage
------------------

::

   5_grt   slow: worst setup slack -1.5 ps, worst hold slack 34.1 ps
           fast: worst setup slack 132.2 ps, worst hold slack 12.4 ps
           setup tns max -1.7 ps, both corners
           cells 61853, scan flops 10131, SLVT 14.0%

``make clock-report`` on the global routes (run 17's activity)::

   figure                                 run 17 global routes   run 20 global routes
   clk flops at FF, p5 to p95             216.4 to 258.3         214.7 to 247.2 ps
   east less west at FF                   18.0                   7.6 ps
   hold cells                             3,398 (247.7)          1,872 (191.0 um2)
   clock network power at TT              -                      4.654 mW
   logic power at TT                      17.840                 15.455 mW

The port registers took 79 balancing buffers at the tree stage, against 83 in run 17.

Routed block and repair stage
-----------------------------

The detailed route ended clean after 10 rounds (23,326, 5,176, 4,263, 352, 230, 118, 87, 36, 36, 0 markers). On its SPEF the routed block read +14.9 ps of setup at SS and +2.6 ps of hold at FF, with the port register groups 16.7 ps before to 24.3 ps after their mean at SS.

The repair stage of commit 685b0a2 balanced port register groups to within 20 ps of their mean and kept the wires only with 3 ps of hold. It advanced four late groups, which took hold at FF to -28.3 ps, and it was stopped by hand before its new route. The repair stage of commit b7ff03d leaves groups within 30 ps of the mean alone and keeps the wires with 2 ps of hold. It changed no port register, but its slew repair, with the margin of 20% that run 09 called for, found 4 nets and inserted 7 buffers, so the block still went through the full repair: the setup repair to a margin of 30 ps removed 106 buffers and swapped 70 cells to SLVT, the hold repair put 47 hold buffers on 205 endpoints, and every signal net was routed again (24,037 markers in the first round, 0 after 14 rounds). On the new SPEF the block read +8.6 ps of setup and -0.2 ps of hold, and the Vt swap stage found no setup path to swap.

Sign-off
--------

``make signoff`` ended with::

   SIGNOFF FAIL ulc_slice (not signed off): 27 passed; failed: electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults
   fail slew/func/SS: 11 pins over; worst load_slew11123/A 0.3472 ns (at most 0.32), fanout1119/A 0.3458 ns (at most 0.32)
   fail slew/func/FF: 12 pins over; worst load_slew11123/A 0.358 ns (at most 0.32), fanout1119/A 0.3564 ns (at most 0.32)

Both worst pins are inputs of buffers that the global-route stage's repair had placed, on nets that the repair stage's new route had laid out afresh. On the first route's SPEF the repair stage's slew repair, with its margin of 20%, had found four nets. The rebuilt check compares release 1.0's committed views with this run's, which differ, and the record check finds figures moved from runs/signoff.csv, which this run does not record. The project's own checks passed: the abstract check with the early arcs (worst 1.5 ps at SS) and its four planted cases, the measured results (25 items), the clock report and its case, scan shift and the four-state checks.

=============================  ======================  ======================
sign-off figure                run 17 (release 1.0)    run 20
=============================  ======================  ======================
setup at SS                    +4.4 ps                 +7.7 ps
hold at FF / TT / SS           +6.0 / +12.9 / +14.7    +5.1 / +7.5 / +5.9 ps
slew                           0.280 ns                0.358 ns, 12 pins over
port skew                      22.1 ps                 32.2 ps
clock slew at TT               46.6 ps                 51.0 ps
clock skew                     110.4 ps                107.1 ps
cells                          64,829                  61,946
cell area                      9,493.68 um2            9,303.22 um2
power on the workload          83.27 mW                80.92 mW
logic power (less SRAMs)       17.64 mW                15.29 mW
clock power                    6.68 mW                 4.43 mW
static drop                    1.62%                   1.36%
=============================  ======================  ======================

``make clock-report`` on the final database with sign-off's SPEF and this run's workload activity::

   figure                                 run 17 final       run 20 final
   clk flops at FF, p5 to p95             195.3 to 235.0     193.2 to 226.5 ps
   clk flops at SS, min to max            279.2 to 398.5     281.8 to 398.3 ps
   east less west at FF                   16.2               9.2 ps
   hold cells                             4,254 (310.1)      1,958 (199.8 um2)
   clock network cells                    1,779 (387.5)      1,171 (304.7 um2)
   clock network power at TT              6.675 (38.5%)      4.427 mW (29.5%)
   hold cells' power at TT                0.171 (1.0%)       0.078 mW (0.5%)
   logic power at TT                      17.356             14.998 mW

Of the 1,958 hold cells, 1,766 come from the global-route stage and 192 from the repair stage.

.. image:: ../doc/images/ulc_slice_routed_run20.png

Not run or not met
------------------

- Sign-off fails on slew (12 pins), so run 20 is not signed off, and its views are not committed.
- The clock spread at FF is 33.3 ps from the 5th to the 95th percentile, against the target of 25 ps.
- Setup at SS is +7.7 ps, against the target of +15 ps.
- The repair stage still routed every signal net again, for 4 slew nets, and the new route is where 12 pins went over the slew limit.
