Routed block, fill, GDS and the first whole sign-off run
========================================================

The frozen netlist (RTL commit cc19165) went through the whole flow again from the floorplan, with the chain pins one M5 track wide (commit 148507d) and the placement changes of commit 278bc0f. The detailed router finished, the block was filled and streamed out, and the sign-off command ran on it in both modes. The repair stage on the routed block did not run to its end (see below), so fill and GDS were made from the routed database itself (``ULC_FINAL_SOURCE = 5_route``).

Cause of the slow routing in run 07
-----------------------------------

The global placer had stopped at an overflow of 0.19 in every earlier run, above its target of 0.1, because the lane regions hold 57% of their area in cells while the target density was 0.55. Where a fence holds more than the target, the placer packed the cells that nets pull outward against the fence: 10 x 6 um bins at the two ends of the north lane region held 95 to 100% of their area in cells on the run 06 placement (read from the placed database by a short script), and the global router's overflow and the detailed router's last markers of run 07 lay in exactly those bins.

Probes at placement and global route
------------------------------------

Each probe ran the frozen netlist from the floorplan to the global route database, with four or seven threads:

=============================================  ===========  ===============  ==============
probe                                          overflow     setup, first GR  result
=============================================  ===========  ===============  ==============
run 06 (no padding, density 0.55, lanes 58%)   126          -164.7 ps        run 06
padding 2 / 1 sites, density 0.55              46,563       -925.9 ps        stopped
padding 3 / 2 sites, density 0.55              34,135       -937.1 ps        stopped
padding 2 / 1 sites, density 0.75, lanes 52%   31           -106.4 ps        taken
=============================================  ===========  ===============  ==============

Overflow is the global router's count of edges over capacity; setup is the worst slack at SS on global route parasitics before the global-route repair. Padding is in sites on each side, in global placement and in every legalization. With padding at the old target the regions' padded density (0.74 to 0.88) lay even further above it, the placer left empty diamonds in the regions, and legalization spread the cells far. The target of 0.75 lies above every padded region (register file 0.61, lanes about 0.70 once they are sized at 52%), and the densest 10 x 6 um bins at the north lane region's ends fell to 80 to 88%. After the global-route repair the taken probe stood at -28.0 ps setup (TNS -367.4 ps) at SS and -34.6 ps hold at FF.

The taken probe's databases, placed and globally routed with four threads, are those of this run; routing ran with eight.

Detailed routing
----------------

Eight threads, seed 42, at most 30 rounds (``ULC_DRT_ITERS``). Violations after each round, from the router's log::

   28586  8185  6736  912  260  122  68  68  8  8  6  6  2  2 ... 2

The router took 1 h 13 min (run 07: about five and a half hours to reach 10), with a peak of 27.2 GB. Two markers were left, both M4 spacing between a net and a sample buffer macro's pin edge::

   violation type: Metal Spacing
   	srcs: net:lane_samples\[0\] inst:g_sbuf\[1\].u_sbuf/u_ram
   	bbox = (10.5300, 75.5040) - (10.5540, 75.5520) on Layer M4
   violation type: Metal Spacing
   	srcs: net:lane_samples\[96\] inst:g_sbuf\[3\].u_sbuf/u_ram
   	bbox = (51.9580, 75.5040) - (51.9820, 75.5520) on Layer M4

check_antennas found no violation. Wire length 701,851 um, 826,190 vias.

Timing of the routed block
--------------------------

Two readings of the same routed database disagree, and sign-off's own extraction agrees with the SPEF (below):

=========================================  ===========  ==========  ===========  ==========
parasitics                                 setup (SS)   hold (SS)   setup (FF)   hold (FF)
=========================================  ===========  ==========  ===========  ==========
extraction in the stage report's session   +109.6 ps    -35.4 ps    +191.3 ps    -24.4 ps
SPEF from its own session, read back       -109.0 ps    -31.5 ps    not read     not read
=========================================  ===========  ==========  ===========  ==========

With the SPEF, 61 endpoints miss setup (TNS -1,587 ps). On the worst path the net ``g_lane[0].u_lane/net6981`` (59 loads) has 184 ps of wire delay and 558 ps of slew at its far pin in the SPEF, and no wire delay at all with the in-session extraction. Sign-off read -109.0 ps on the same path, so the in-session extraction, which the stage report uses for routed databases, is optimistic and the stage report's routed figures stand for nothing until it reads the SPEF.

The repair stage
----------------

The repair stage (flow/eco.tcl) stopped three times with RSZ-0074 (``Failed to build tree from global routes``, first on ``u_regs/net5422``): as committed before this run, with the global route guides read back (read_guides warns that it allows no parasitic estimate from them), and after a new global route of every net. A fourth version, in which changed nets are timed on placement estimates and the SPEF overrides every other net (commit 9cb0be4), stopped with the same message on the same net. The routed block therefore went to fill and GDS without repair, with the hold misses above.

Fill and stream-out
-------------------

flow/final.tcl filled the routed database and drew the picture; the GDS merge reported no orphan cells (the SRAM abstracts are allowed to stay empty).

.. image:: ../doc/images/ulc_slice_routed_run08.png

The flow's static drop estimate on the routed block (default activity) is 3.22% on VDD and 3.01% on VSS, above the 3% limit; at global route it was 3.64% and 3.23%.

Sign-off
--------

``signoff run signoff/ulc_slice.toml -j 14 --record`` on the filled block (6_final.odb and 6_final.gds from the routed database), both modes, SS, TT and FF, with the pending list still empty. It took about 16 minutes. Verdict::

   SIGNOFF FAIL ulc_slice (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, structure, bench, design, crossings, coverage, equiv, placement, grid, mutants, lvs, parasitics, corners, macros, gatesim, power, rtl, drc, constrained, exceptions, sdc and goals. drc ran the deck on 77 of the die's 384 windows (its own sample); lvs traced metal and vias to the cells' pins, since the kit has no LVS deck.

The misses, from the run's log::

   fail setup/func/SS: -0.10902 ns (at least 0), g_lane[0].u_lane/issue_address[3]$_DFF_P_/QN to
        g_lane[0].u_lane/digits_i[4]$_DFF_P_/D; 61 of 21956 endpoints miss, by 1.589 ns in all
   fail hold/func/FF: -0.032038 ns (at least 0), u_scaler/quotient[186]$_DFF_P_/QN to
        u_scaler/row_low[162]$_DFF_P_/SI; 329 of 21952 endpoints miss, by 2.898 ns in all
   fail slew/func/SS: 423 pins over; worst g_lane[0].u_lane/_08145_/A 0.594 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.070636 ns (at most 0.04445), u_det/sweep_busy$_SDFFE_PP1P_/CLK at
        0.2569, mean 0.3275; 88 of 538 port registers over
   fail slew/func/TT: 111.21 ps (at most 60), u_scaler/low_half[59]$_DFF_P_/CLK; 158 of 10135 pins over
   fail drop/VDD: 4.5097 % (at most 3), 31.6 mV at clkbuf_leaf_7_clk (32.67, 63.45)
   fail drop/VSS: 4.5201 % (at most 3), 31.6 mV at g_sbuf[1].u_sbuf/u_ram (18.89, 54.288)
   fail rules/Metal_Spacing/M4: 2 ... inst:g_sbuf[1].u_sbuf/u_ram and lane_samples[0] at 10.542 75.528 um,
        inst:g_sbuf[3].u_sbuf/u_ram and lane_samples[96] at 51.970 75.528 um

Hold also misses at TT (83 endpoints, -26.6 ps) and SS (12, -20.8 ps), and the shift mode repeats the functional misses. Every miss now has a row in signoff/pending, with the repair stage's failure as a row of the project's own. A second whole run with those rows (``--out build/signoff/run08_pending``, same databases) ended::

   SIGNOFF OPEN ulc_slice (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

(record, not applicable in the first run, passed 16 of 16 items in the second, against the figures that the first wrote to runs/signoff.csv.) The figures went to runs/signoff.csv (setup slack -0.109 ns, hold slack -0.032 ns, 82.6 mW, cell area 9,413.5 um2, wire length 702,438 um).

Own checks on the final netlist
-------------------------------

- ``make scan-shift xcheck ULC_CHECK_NETLIST=build/own/6_final.v``: all eight chains flushed (1,433 to 1,434 flops on clk, 97 on hclk, 0 mismatches), and no control output unknown in 600 cycles after both resets, on the RTL and on the netlist. ``make scan-shift-cases xcheck-cases`` on the same netlist: scan_shift.sh rejected the scan_cross and scan_cut cases and xcheck.sh the unreset case, as they must.
- ``make views measure ULC_FINAL_SOURCE=5_route``: LEF, netlist, SPEF and timing views of the final database, and 25 measured items with no miss: utilization 56.7% (9,613 um2 of cells with the tree and repair), SLVT 12.4% of cells, chain pin order 198 bits at the same x, read ports 308.5 ps setup and 60.4 ps hold at SS, 551.0 ps and 16.7 ps at FF, and port register insertion 109.8 to 347.8 ps at SS with 43.8 to 69.7 ps of skew within an interface.

Not done in this run
--------------------

- No repair on the routed block (RSZ-0074 above), so setup, hold, slew and the two markers stand as the router left them.
- The stage report's routed figures use in-session extraction, which sign-off contradicts; report.tcl is to read the SPEF.
- ``make signoff`` from a clean checkout was not run; it would stop at the repair stage.
