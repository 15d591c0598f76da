Saturation flag ECO
===================

Run 24 is the first run of the release 1.2 ECO (doc/eco.rst) on release 1.1's final database. Its stages ran with ``make eco-patch eco-route eco-repair`` in a copy of run 23's build, whose base databases are run 23's, so no stage of release 1.1 ran again. The patch and the route were tried several times before they held, and each try is recorded here.

Netlist patch
-------------

The patched RTL synthesizes with release 1.1's settings to a netlist that differs from release 1.1's in the changed modules and in the numbers that synthesis gives unnamed registers. Three numbered registers are not new: two duplicate ``u_chain.pointer[0]`` and ``pointer[1]`` on the same D nets, and ``u_seq/_1640_`` is release 1.1's ``u_seq/_1644_`` between nets of the same names. The new registers are ``u_chain.saturated_error``, ``u_regs.errors[4]`` and ``u_regs.irq_enable[4]``, and they reach two others, ``u_regs.irq_level`` and ``u_regs.bus_read_data[4]``::

   eco cones: 3 new registers
   eco cones: 5 registers, 426 gates

The first patch copied all 426 gates, less the synthesis buffers. Its test for an existing gate of equal function compared a two-input gate on its first input alone, and sign-off's equiv check failed on the three registers that read the new flops::

   FAIL  equiv  fail registers: 3 of 10138 registers' next states differ from the synthesised netlist:
                u_regs.bus_read_data[4], u_regs.errors[4], u_regs.irq_level

With every input compared the check passed, with 233 cells added, 82 gates taken from the existing netlist, 84 dead cells removed and 608 nets changed. That patch could not be routed (below), because its copy of ``bus_read_data[4]``'s cone tapped about 30 decode nets of the register block with up to 55 pins, and a net that gains a pin is routed again in full. eco/equivalent.py now simulates the new cones and the fan-in of the register block's registers and clock gate enables on 24 words of biased random inputs, and a new net takes an existing net with the same words. Its first version matched ``u_chain``'s reset with the load enable of score table entry 0, which is the reset or a 15-bit address decode, and equiv failed on ``saturated_error`` and ``irq_level``. A match must now also read the same registers and ports, and equiv passes::

   equivalent.py: 250 of 426 new nets have an existing equivalent
   eco patch: 151 cells added, 25 gates taken from the existing netlist
   eco patch: 14 dead cells removed
   eco patch: 419 changed nets (0 of them displaced by new cells), 151 cells added, 14 removed
   PASS  equiv        6 of 6 items passed

The three new flops went into the three shortest ``clk`` chains (1,433 to 1,434 flops before and 1,434 after), each beside a flop of its own leaf where the chain has one there and never beside a port register.

Route
-----

The held-net route (eco/route_held.tcl, eco/route_splice.tcl) was tried five times. The detailed router's violations after each round were:

====  ====================================  ===================================================  ======================
try   patch                                 route                                                result
====  ====================================  ===================================================  ======================
a     608 nets, detailed placer             M2 to M6: 5,384, 2,423, 2,140, ... 1,099 at round 8   stopped
b     608 nets, cells under clear wiring    M2 to M6: 5,384, 2,466, ... 918 at round 14           stopped
c     419 nets, equivalent nets cut         M2 to M6: 1,355, 202, 140, 40, 33, ... 9 at round 30  9 left
d     as c, 9 and then 15 held nets added   M2 to M6: 9 left, then 19, then 90 at round 15        stopped
e     as c                                  M2 to M7: 1,328, 170, 123, 18, 14, 14, 2, 2, 0          110 rule markers
f     as e, keep-outs at the markers        M2 to M7: 4 left, then 1 left                         stopped after 3 rounds
g     as e, held nets of the markers        M2 to M7: 79 held nets added, 1 left; 23 more added,  stopped
                                            then 2,420 ... 96 at round 14, 83 at round 24
====  ====================================  ===================================================  ======================

In try a the detailed placer, which knows no wires, had put 207 of 233 new cells under M1 or M2 wires of held nets, whose pins then had no access. Placing the new cells into filler runs under clear wiring (try b) left the count about the same, which pointed at the large decode nets, and the cut at equivalent nets (try c) brought it down to 9. The held nets named in the last markers were then routed as well (try d), and each round named more and left more. On M2 to M7 the route of the 419 changed nets ended clean in nine rounds, with 99 um of the 7,973 um of new wire on M7 (try e). The frozen table therefore keeps M8, M9 and their vias, and not M7, as the ECO plan allows where a run shows that the changed nets need it.

The router does not hold new wires to the rules of a special wire's edges, so the spliced wiring is checked with the router's own checker on tiles around the changed wires. It found 110 markers between changed and held nets, mostly spacing and end-of-line on M2 to M5::

   route_splice: round 1, 110 markers on listed nets
   route_splice: {Metal Spacing} M4 117145 140784 117157 140808 {u_regs/_2024_ u_scaler/net6441}

With each marker as a keep-out for the next route (try f), the route kept 4 violations and then 1, whose held net was routed as well, and the three rounds were used up. The held net of each marker is now routed with the changed nets in the next round instead, so that the router holds the two nets to each other's rules, within the goal's 200 neighbours (try g). The 110 markers named 79 held nets, and the second round, with 498 nets, left one cut spacing marker on V6 that named only a routed neighbour. The held nets within 0.1 um of such a marker are now taken as well, 23 here, and the third round, with 521 nets, still had 83 violations after 24 of its 30 router rounds, when it was stopped. Each round that routes more neighbours in the crowded band north of the lanes leaves more to do, so this way does not close. The router's own result on M2 to M7 (try e) was clean, and its 110 misses were all against the edges of held wires, so the next try is a repair of those spots in the spliced block, where every net is an ordinary net again and the router holds them to each other's rules. Run 25 made that repair. The repair stage, the final database, the views and the ECO's sign-off have not run.
