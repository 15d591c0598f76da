Repair stage on run 10's routed block
=====================================

Run 11 took the routed block of run 10's third try through the repair stage (flow/eco.tcl), fill, stream-out, views and sign-off. The repair stage ran with fourteen threads, fill and views with eight, and sign-off with eleven.

Repair
------

On the SPEF of run 10 the block read -61.4 ps of setup at SS and -15.7 ps of hold at FF (-26.2 ps at SS). The stage balanced the 545 port registers of ``clk`` against their mean in five rounds, from 350.5-432.4 ps to 345.7-380.6 ps by its own timing (mean 365.4 ps, bar 44.45 ps). It then repaired slew (36 pins, 10 resized cells and 22 buffers), setup (15 endpoints, -55.3 ps to +15.6 ps with one Vt swap and one pin swap) and hold (672 endpoints below its 10 ps margin, 206 hold buffers). No endpoint was left below zero at FF for the delay cells.

Routing the changed nets
------------------------

The stage first routed only the nets that it had changed, and kept the wires of every other net. Three tries failed:

1. After five minutes the router stopped on a pin of a cell that the repair had not changed::

      [ERROR DRT-1231] Pin g_lane\[2\].u_lane/g_slot\[0\].held\[70\]$_DFF_P_/SE does not have access point

   The stage now catches this message, destroys the wires of every net of that cell and starts the router again. The second start passed the pin.

2. After its third round the router stopped on a net that had kept its wires but had lost one of its pins::

      Error: g_lane\[1\].u_lane/_02275_ 1 pin not visited #guides = 54
      Error: checkConnectivity break, net g_lane\[1\].u_lane/_02275_

   The setup repair had swapped the pins of one cell in ``g_lane[1]``. A swap changes neither the cell's master nor its location, which was all that the stage compared. A net now also counts as changed when its set of pins differs from the one before the repair, which added 2 nets (1,337 in all).

3. With both fixed, the router stalled from its eighth round on::

      9289  4670  4454  4171  4131  4079  4064  4042  4042  4042  4042  4039  4039

   and was stopped after thirteen rounds (47 minutes). The markers were not written out, so their cause was not read.

The stage now destroys the wires of every net after the repair and routes the whole block again on the fresh global route (``ULC_ECO_ROUTE = full``, the default). ``ULC_ECO_ROUTE = changed`` keeps the other nets' wires. The full route took 31 rounds and 121 minutes with fourteen threads (peak 31.9 GB) and ended at one M3 spacing marker between ``g_lane[1].u_lane/_00817_`` and a VSS rail at (188.41, 133.90) um, in the same area north of the weight banks as run 10's last markers::

   27467  8080  7228  1861  1386  962  728  649  550  509  440  351  246  156  105  103
   102  102  94  78  33  32  32  28  28  28  28  5  5  1  1

Timing after the full route
---------------------------

The full route undid the setup repair. On the new SPEF the stage report reads -68.1 ps of setup at SS (TNS -388.9 ps) and -11.3 ps of hold at FF. The worst path lies inside ``g_lane[1]``, from ``drain_layer[0]`` through ten gates to ``round_q[6]``, with a register output driving 11 loads at 104 ps of slew and a buffer of 27 loads. The repair had taken this path from -55.3 to +15.6 ps on the old routes with a single Vt swap, and its new routes cost 84 ps. A margin of 10 ps is too small for a repair whose nets are then all routed again. The next repair stage needs either the incremental route or a setup margin derived from the spread between two full routes of one netlist.

==============================  ====================  ====================
routed block                    run 10, third try     run 11
==============================  ====================  ====================
setup at SS                     -61.4 ps              -68.1 ps
setup TNS                       -483.1 ps             -388.9 ps
hold at FF                      -15.7 ps              -11.3 ps
hold at SS                      -26.2 ps              +2.6 ps
router markers                  4                     1
cells                           67,154                67,797
SLVT                            13.9%                 13.8%
read ports, setup SS / FF       284.0 / 521.6 ps      297.6 / 533.0 ps
read ports, hold SS / FF        71.9 / 29.8 ps        68.7 / 30.9 ps
==============================  ====================  ====================

Fill
----

Fill stopped on the placement check::

   [WARNING DPL-0011] Padding check failed (6).

Six cells that the repair had resized had been locked with the unchanged cells while the new cells were legalized, and a cell that grows in place can come closer to a neighbour than the placement padding of one site. The padding is a placement aid and no rule of the routed block, so the fill stage now checks legality without it. The repair stage leaves resized cells free from the next run on.

Sign-off
--------

``make signoff`` read the final database of this run (``SIGNOFF FAIL``, 14 checks passed)::

   FAIL  placement    3 of 4 items passed
         fail taps: 13235 cells lie on a well with no tap cell (LEF class CORE WELLTAP)
   FAIL  lvs          6 of 7 items passed
         fail wells: 169 n-wells reach no tap (fill every row)
   FAIL  drc          3 of 4 items passed
         fail rule/ACTIVE.LUP.1: 2 of 'Maximum distance, to prevent latch-up, ...' at (133.54, 89.91)
   OPEN  slack        setup/func/SS: -0.068073 ns; 13 of 22086 endpoints miss, by 0.3889 ns in all
                      hold/func/FF: -0.011298 ns; 13 of 22082 endpoints miss, by 0.07881 ns in all
   OPEN  clocks       port_skew/func/SS/clk: 0.060303 ns (at most 0.04445); 1 of 538 port registers over
   OPEN  electrical   slew/func/SS: 42 pins over; worst u_regs/place6593/A 0.4354 ns (at most 0.32)
   FAIL  routing      rules/Metal_Spacing/M3: 1

The tree builder's unclocked clone of run 09 is gone: gatesim (20 items on the final netlist), equiv, rtl, structure, crossings, constrained, power (83.6 mW on the workload at TT) and ir (1.63% on VDD and 1.42% on VSS) passed every item of their own, and were reported FAIL only for their pending rows, which are now removed. The project's own checks passed on the final database: the abstract check (12 layout items, no arc over 5 ps at SS or FF) with its three planted cases, the measured results (25 items) with theirs, and the scan shift and four-state checks of the final netlist.

The tap cells had been moved. The floorplan locks its 6,830 tap cells, and they were still locked after the first global-route session, but the global-route hold stage freed every locked cell after its legalization, its own and the taps alike, and its next legalization moved some taps (the row at y = 106.65 um lost both taps of its 46 um segment between two macro columns). The repair stage did the same. Both now free only the cells that they lock, and run 12's global-route stage ends with all 6,830 taps locked.

The port registers' arrivals at SS now lie within 60.3 ps of their mean at the worst (run 09: 78.3 ps, 28 registers over), with one output register of ``g_lane[1]`` late. Hold at SS passes.

Not run
-------

The repair stage was not run again after the full route, so the setup, hold and slew misses above were not repaired. The markers of the stalled changed-net route were not written out, so its cause is not known. The views are from this run's final database.
