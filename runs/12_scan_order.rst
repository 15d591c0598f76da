Scan order by clock group
=========================

Run 12 took run 10's placement through the tree and global-route stages again with the scan chains stitched by clock group. Both stages ran with one thread, beside the detailed routing of run 11, so their figures can differ slightly from a run with eight. Detailed routing then ran with fourteen threads.

Cause
-----

Of the 569 endpoints below the 10 ps hold margin at FF on the SPEF of run 10's third try, 390 were scan inputs, 153 flop data inputs and 26 SRAM inputs. The chains are stitched after placement by location alone, and the tree stage then splits every clock gate into clones of at most 16 flops within 30 um. A trace of each scan input back to the flop that feeds it found 7,629 of 10,131 scan flops fed by a flop on another clock net and 2,483 on the same one. Every one of the 387 failing scan inputs that could be traced was of the first kind. A scan input has no logic in front of it, so a few tens of picoseconds of skew between two leaves cost it a hold buffer.

The register clocks at FF spread from 163.8 to 251.6 ps (5th to 95th percentile 184.0 to 232.9 ps), and the east half of the core is later than the west: the mean is 188.1 ps between x = 40 and 80 um and 218.4 ps between 160 and 200 um. On the worst flop-to-flop path, from ``u_scaler/low_half[186]`` to ``u_rf/g_row[1].row_bits[186]``, the two clocks part at the tree's first level, and the capture comes 77 ps after the launch.

Fix
---

The tree stage now stitches the clk chains again once the gates are cloned (flow/scan_order.tcl). A group is the flops of one clone, or a single flop of the port net. The groups are walked by their centres in rows of 10 um, and the flops of each group in rows of 5 um, so that a chain changes clock net only from one group to the next. The seven chains keep their equal lengths (1,433 or 1,434 flops), none ends on a synchronizer's first stage, and the six buffers that the placement stage had put on the old scan nets are removed::

   scan: 10034 clk flops stitched by clock group, 9051 links on one clock net (before 2662), 6 buffers removed

Result
------

==================================  ====================  ====================
stage                               run 10                run 12
==================================  ====================  ====================
scan links on one clock net         2,662 of 10,027       9,051 of 10,027
tree stage, hold endpoints          2,998                 1,273
tree stage, hold buffers            5,156 + 181           3,277 + 84
tree stage end, setup / hold (FF)   +0.1 / +1.6 ps        +0.2 / +10.0 ps
global route, hold endpoints        589                   49
global route, hold buffers          1,012                 21
overflow after the hold repair      66                    1
setup at SS, stage end              +3.0 ps               +50.4 ps
setup TNS, stage end                0.0 ps                0.0 ps
hold at FF, stage end               -6.4 ps               -8.9 ps
cells                               67,154                63,970
SLVT                                13.9%                 13.4%
==================================  ====================  ====================

The global-route stage now reaches its 50 ps setup margin, which it missed in run 10, with 3,184 fewer cells. The rest of the hold buffers serve flop-to-flop paths across the tree's early branches, such as the scaler to register file path above, whose skew the scan order does not touch.

Checks
------

On the netlist of this run's global-route stage, the scan shift simulation flushed all eight chains (1,433 to 1,434 flops on ``clk``, 97 on ``hclk``, no mismatch), and the four-state check found no control output unknown after reset. The global-route hold stage was run a second time once it kept the tap cells locked (runs/11_repair_stage.rst). The figures above are from that second run, which differs from the first only in hold at FF (-8.9 ps against -8.8 ps), and all 6,830 tap cells are still locked at its end.

Detailed route
--------------

The router ended without markers after nine rounds and 38 minutes with fourteen threads (peak 28.8 GB), where run 10's third try took 30 rounds and 91 minutes to 4 markers::

   24050  5889  4476  332  100  18  1  1  0

On the SPEF the stage report reads +27.7 ps of setup at SS with no negative endpoint, -16.4 ps of hold at FF and -14.7 ps at SS, with the read ports at 315.3 ps (SS) and 549.4 ps (FF) of setup slack. The gap between the global route's setup and the SPEF's is 22.7 ps (run 10: 64 ps).

Not run
-------

The repair stage and sign-off of this run. The floorplan check reads the placed design, whose chains are the placement stage's.
