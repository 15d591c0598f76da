Release 1.1
===========

Run 23 is the release run of 1.1. It is ``make signoff NUM_CORES=14 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` from a clean clone of commit aa84d79, with build/ a new, empty folder, run once from synthesis to the last of the project's own checks without a stop. It started at 08:33 and gave its last result at 10:07 (1 hour 34 minutes). ``signoff run signoff/ulc_slice.toml --release`` then read the same build.

Repeatability
-------------

In runs 20 to 22 the placement (run 17's) and the detailed route had run with 14 threads, the tree and global-route stages with 4, and the repair, Vt swap and final stages with 8. Run 23 ran every stage with 14 threads, and every database equals the one of the same stage in runs 17 (up to placement) and 22 byte for byte. The SPEF files differ only in their date line and the GDS in its time stamps::

   2_floorplan.odb  2_scan.odb  3_pdn.odb  4_place.odb      same as runs 17 and 22
   5_cts.odb  5_grt_setup.odb  5_grt.odb  5_route.odb    same as run 22
   5_eco.odb  5_vt.odb  6_final.odb  6_final.def  6_final.v  same as run 22

The synthesized netlist differs from run 17's only in the source paths of its attributes. The Vt swap stage of aa84d79 shares the timing setup of its two sessions, where run 22's stage (e53f487) repeated it, and gave the same 5_vt.odb. The detailed router gave the same counts of markers round by round as in run 20::

   5_route:  23326  5176  4263  352  230  118  87  36  36  0

The repair stage found the routed block within its margins and kept every wire, and the Vt swap stage took 170 hold buffers to SLVT::

   eco: worst setup 7.5 ps at SS, worst hold 8.4 ps at FF, slew and port clocks met
   eco: no net changed, the routed wires are kept
   vt swap: 170 hold buffers on setup paths to SLVT
   vt swap: 170 cells swapped, every wire kept

Sign-off
--------

``make signoff`` read::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulc_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of its report equals run 22's except the RTL simulation's run time. The views that it built equal the committed ones byte for byte, so the rebuilt check passed. The record written by this run is committed with this record.

The release bars read the same build::

   signoff run signoff/ulc_slice.toml -j 14 --release --out build/signoff/release
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its report is marked as a release run.

=============================  ======================  ======================
sign-off figure                run 17 (release 1.0)    run 23 (release 1.1)
=============================  ======================  ======================
setup at SS / TT / FF          +4.4 / +130.1 / +165.2  +19.4 / +95.6 / +140.3 ps
hold at FF / TT / SS           +6.0 / +12.9 / +14.7    +8.2 / +19.4 / +30.3 ps
worst slew at SS               0.280 ns                0.275 ns
port skew at SS, clk           22.1 ps                 28.1 ps
clock slew at TT               46.6 ps                 50.7 ps
static drop VDD / VSS          1.62% / 1.40%           1.32% / 1.36%
router markers, DRC            0, 0                    0, 0
cells                          64,829                  61,853
cell area                      9,493.68 um2            9,293.00 um2
power on the workload, TT      83.3 mW (estimate)      80.9 mW (estimate)
logic power (less SRAMs)       17.64 mW                15.30 mW
clock power                    6.68 mW                 4.42 mW
=============================  ======================  ======================

``make clock-report`` on the final database with sign-off's SPEF and workload activity::

   figure                                 run 17 final       run 23 final
   clk flops at FF, p5 to p95             195.3 to 235.0     191.6 to 225.4 ps
   clk flops at SS, min to max            279.2 to 398.5     281.9 to 393.2 ps
   east less west at FF                   16.2               8.6 ps
   hold cells                             4,254 (310.1)      1,872 (191.0 um2)
   clock network cells                    1,779 (387.5)      1,171 (304.7 um2)
   clock network power at TT              6.675 (38.5%)      4.425 mW (29.5%)
   hold cells' power at TT                0.171 (1.0%)       0.073 mW (0.5%)

Every hold cell comes from the global-route stage. The clock network holds 184 tree buffers, 762 clock gate clones, 136 clock gates, 79 port register balancing buffers and 9 SRAM clock buffers.

.. image:: ../doc/images/ulc_slice_routed_run23.png

Own checks
----------

The project's own checks ran on this run's final database and netlist, each with its planted cases, which all failed on their own items::

   check_abstract: 12 items, 0 missed                  (layout: size, origin, 611 pins, M1 to M9 covered)
   check_abstract: slow, 0 arcs missed                 (largest difference 1.7 ps, early 1.9 ps, hrdata)
   check_abstract: fast, 0 arcs missed                 (largest difference 1.6 ps, early 1.8 ps, hrdata)
   measure: 25 items, 0 missed                         (read ports 310.1 / 67.9 ps SS, 550.7 / 28.7 ps FF)
   clock_report rejected the case unclocked_flop, as it must
   scan shift PASS (1819 shifts)                       (chains of 1,433 or 1,434 clk flops, 97 hclk flops)
   xcheck PASS (600 clk cycles after both resets)      (RTL and final netlist)

The figures for the integration notes (chain timing, clock latency of the views, port register insertion, supply drop) were read from this run's views, sign-off report and measured results.

Stage reports
-------------

The stage reports were made afterwards from this run's databases (``make place cts global-route route eco vt-swap``, which rebuilt no database). Routed stages are timed on their SPEF.

==============  ==============  ==============  ================  ======
stage           setup SS        hold FF         read ports SS     cells
==============  ==============  ==============  ================  ======
placement       -18.3 ps        -11.8 ps        279.1 / 122.1 ps  58,262
tree            -3.5 ps         -79.0 ps        293.2 / 62.8 ps   59,566
global route    -1.5 ps         +12.4 ps        337.0 / 60.0 ps   61,853
detailed route  +14.9 ps        +2.6 ps         310.1 / 67.9 ps   61,853
repair stage    +14.9 ps        +2.6 ps         310.1 / 67.9 ps   61,853
Vt swaps        +21.6 ps        +2.6 ps         310.1 / 67.9 ps   61,853
==============  ==============  ==============  ================  ======

The stage reports read the constraints before the parasitics, so their port delays take a reference register chosen without wires. On the routed block they read +14.9 ps of setup and +2.6 ps of hold, where the repair stage, with the constraints read again on the SPEF, read +7.5 ps and +8.4 ps, and sign-off +19.4 ps and +8.2 ps after the Vt swaps. Hold at the tree stage is left to the global-route stage's repair.

Not met
-------

- The register clocks spread by 33.8 ps at FF from the 5th to the 95th percentile, against the target of 25 ps. The item stands in signoff/pending as clock-spread, with the attempts of runs 19 and 20.
- The global-route stage's setup repair left 52 scan flops in SLVT, where the specification keeps flops in LVT. No sign-off check covers it.
