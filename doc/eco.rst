Saturation flag ECO
===================

Release 1.2 adds ``ERRORS.SATURATED`` and ``IRQ_ENABLE`` bit 4 (slice specification, section Saturation flag) to the routed block of release 1.1 as an ECO. The ECO is a set of scripts in eco/ that start from release 1.1's final database, with the RTL, model and testbench changes kept as patches that ``make`` applies to a copy under build/, and its sign-off configuration is signoff/ulc_slice_saturated.toml. These files run at commit 8ff865a, where the RTL and flow are release 1.1's and ``make signoff`` builds release 1.1 and then the ECO. From release 1.3 on the saturation flag is part of the RTL and the block is laid out anew, so the ECO's files stay in the repository outside the build and CI.

Logic change
------------

==============================  ========  ===============================================================
register                        change    next state
==============================  ========  ===============================================================
``u_chain.saturated_error``     new       sum register valid and any of its eight components at full scale
``u_regs.errors[4]``            new       sticky, set by ``saturated_error``, cleared by a write of 1, set wins
``u_regs.irq_enable[4]``        new       written with the other ``IRQ_ENABLE`` bits, behind their clock gate
``u_regs.irq_level``            changed   gains the term ``errors[4] & irq_enable[4]``
``u_regs.bus_read_data[4]``     changed   reads ``errors[4]`` at ``ERRORS`` and ``irq_enable[4]`` at ``IRQ_ENABLE``
==============================  ========  ===============================================================

The full-scale test reads the sum register ``u_chain.sum_data``, which feeds the north port register, and not the adders or the port register. The port register's outputs, which drive ``psum_out_data`` over the chain's 311 ps inside budget, therefore get no new load. The 192 sum register outputs each get one input pin of the test. ``saturated_error`` is loaded in the same edge as ``psum_out_valid``, so it is a pulse aligned with the beat on the port, and ``errors[4]`` takes it one cycle later. No other register changes its next state.

Netlist patch
-------------

The patched RTL is synthesized with the settings of release 1.1, and this netlist is what the ECO's equivalence check compares the final netlist with. A script reads it, takes every register that release 1.1 lacks and every register whose fan-in reaches one of them, and writes their fan-in cones, traced back to register outputs, macro outputs and ports. A second script copies these cones into release 1.1's final database. Registers are matched by name. A cone input is taken from the register's output net, or from the buffered copy of that net whose nearest load lies closest to the new gate, so that no port net and no heavily loaded root net gains a pin. A copied gate whose inputs and function equal those of an existing gate is not added, and the existing gate's output is used. The changed registers are then connected to their new cones, and every gate that is left without a load is removed. The record of each run counts the cells added, resized and removed.

Placement
---------

Every cell of release 1.1 is locked. A new cell starts at the centre of the pins that it connects to, or at the nearest edge of a fence where that centre lies inside one, since no new cell belongs to a fence. It is then placed into the nearest run of fillers where no wire on M1 or M2 passes over it, with one filler site left on each side. The fillers under it are removed, and the gaps are filled again with fillers of their own names, so the swept gates are the only start cells that leave the placement. The other nets' wires are held in the route, and a pin under a held wire has no access: with the detailed placer, which knows no wires, 207 of 233 new cells stood under held M1 or M2 wires (run 24). Where no clear site lies within 12 um, the site is chosen by distance and by the number of nets whose wires pass over it, and those nets are routed again with the changed ones.

Clock and scan
--------------

Each new flop takes its clock from an existing leaf of its own group near it. ``saturated_error``, ``errors[4]`` and ``irq_level`` share the plain ``clk``, and ``irq_enable[4]`` the gate clone that clocks ``irq_enable[3:0]``. A leaf that drives a port register is never used, because a pin added to it moves the clock of the port registers, whose arrivals must stay within 5% of the period of their mean. Every flop on a leaf that gains a pin is a sink of a changed clock net, and every path launched or captured by such a sink is timed and repaired after the route, at SS, TT and FF in both modes. The clock arrival of the port registers is reported against release 1.1.

A new flop is an ``SDFHx1`` in LVT, like the other flops, and is stitched into the ``clk`` chain whose flop lies nearest, between two flops of that chain. Each new flop goes to another chain, so the seven ``clk`` chains stay within one flop of each other. ``make scan-shift`` and ``make xcheck`` run on the ECO netlist.

Route
-----

Only the changed nets are routed: new nets, nets whose pins changed, the nets of removed cells and the nets that a new cell displaced. Routing them in the full database, with the other wires kept, stopped with DRT-1231 on pins of unchanged flops (runs 13 and 18), so the route runs in a separate session read from the DEF. There every other net is made a special net whose wires are special wires, which the router takes as fixed metal. The changed nets are routed there on M2 to M7, and their wiring is copied back into the patched database, where no other net is touched. On M2 to M6 the route of run 24 kept 9 violations after its last round, while on M2 to M7 it ended clean with 99 um of wire on M7, so the frozen table keeps M8 and M9 and not M7.

The router does not hold its new wires to the end-of-line and corner rules of a special wire's edges, so the spliced block, where every net is ordinary again, is handed to the router in single steps. The first step keeps every wire and lists the rule markers of the whole block. Each later step rips up and reroutes only the nets near a marker, until none is left. Those neighbours are the nets that the router had to move, and the ECO's goal allows up to 200 of them.

Timing repair
-------------

The patched and routed block is extracted and timed with the parasitics read before the constraints, so that the port budgets are measured from a reference register chosen with wires. A start cell whose net gained a far load can break the slew limit, and it may not be resized, so the new loads of such a net get a buffer of their own beside the driver. Hold misses on the changed paths are repaired with delay cells. Both are placed and routed by the same steps as the patch. Setup is recovered with same-footprint Vt swaps, which change no wire. The 52 scan flops that the global-route stage of release 1.1 left in SLVT go back to LVT wherever setup at SS keeps its margin.

Frozen design
-------------

The sign-off configuration of the ECO, signoff/ulc_slice_saturated.toml, holds the locked limits and these frozen items against release 1.1's final database.

=============  ================================================================  ===========================================
item           kept                                                              exception
=============  ================================================================  ===========================================
ports          every port and its direction                                      none
pins           pin shapes                                                        none
pin_order      chain pin order on the north and south edges                      none
outline        die and core                                                      none
placement      every start cell in its place                                     swept gates and fillers under new cells
clock_tree     clock cells, their places and sinks                               the new flops, added as sinks
layers         M8 and M9 with their vias                                         none
=============  ================================================================  ===========================================

The ECO's own goal is that the nets rerouted are at most the nets whose pins the patch changes plus 200 neighbours that the router had to move.
