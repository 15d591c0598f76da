Release 1.0
===========

Run 17 is the release run. It is ``make signoff NUM_CORES=14 SIGNOFF_CORES=14`` from a clean clone of commit 30453c0, with build/ a new, empty folder, run once from synthesis to the last of the project's own checks without a stop. It started at 19:31 and gave its last result at 21:40 (2 hours 10 minutes). ``signoff run signoff/ulc_slice.toml --release`` then read the same build.

Repeatability
-------------

Every database of this run is identical byte for byte to the one of the same stage in run 16, the clean checkout of commit 1af7ec4, whose flow files are those of 30453c0. The SPEF and GDS files differ only in their dates::

   2_floorplan.odb  2_scan.odb  3_pdn.odb  4_place.odb    same as run 16
   5_cts.odb  5_grt_setup.odb  5_grt.odb  5_route.odb  same as run 16
   5_eco.odb  5_vt.odb  6_final.odb  6_final.def      same as run 16
   6_final.v                                          same as run 16
   5_route.spef  5_eco.spef                           differ only in the date line
   6_final.gds                                        differs only in structure time stamps

The synthesized netlist differs from run 16's only in the source paths of its attributes. The detailed router gave the same counts of markers round by round as in run 16::

   5_route:  24050  5889  4476  332  100  18  1  1  0
   5_eco:    23663  2712  1594  298  131  47  8  6  6  0
   5_vt:     115  22  18  0

Sign-off
--------

``make signoff`` read::

   SIGNOFF PASS ulc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every item of its report equals run 16's except the RTL simulation's run time and the paths of the report folders.

The release bars read the same build and gave the same verdict, and its record check found every figure of runs/signoff.csv again::

   signoff run signoff/ulc_slice.toml -j 14 --release --out build/signoff/release
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Its report is marked as a release run. Asked for ``--release`` and ``--record`` together, sign-off refused with SIGNOFF ERROR (a record must be written in a run of its own), and no record was written, since no figure had moved.

=========================  =============================
sign-off figure            run 17
=========================  =============================
setup at SS / TT / FF      +4.4 / +130.1 / +165.2 ps
hold at FF / TT / SS       +6.0 / +12.9 / +14.7 ps
worst slew at SS           0.280 ns
port skew at SS, clk       22.1 ps
clock slew at TT           46.6 ps
static drop VDD / VSS      1.62% / 1.40%
router markers, DRC        0, 0
cells                      64,829
power on the workload, TT  83.3 mW (estimate)
=========================  =============================

.. image:: ../doc/images/ulc_slice_routed_run17.png

Own checks
----------

The project's own checks ran on this run's final database and netlist, each with its planted cases, which all failed on their own items::

   check_abstract: 12 items, 0 missed                  (layout: size, origin, 611 pins, M1 to M9 covered)
   check_abstract: slow, 0 arcs missed                 (largest judged difference 2.2 ps, hreadyout)
   check_abstract: fast, 0 arcs missed                 (largest judged difference 1.8 ps, hreadyout)
   measure: 25 items, 0 missed                         (read ports 306.4 / 66.1 ps SS, 545.6 / 22.5 ps FF)
   scan shift PASS (1819 shifts)                       (chains of 1,433 or 1,434 clk flops, 97 hclk flops)
   xcheck PASS (600 clk cycles after both resets)      (RTL and final netlist)

The figures for the integration notes (chain timing, clock latency of the views, port register insertion) were read from this run's views and measured results, and equal run 16's.

Stage reports
-------------

The stage reports were made afterwards from this run's databases (``make place cts global-route route eco vt-swap``, which rebuilt no database). Routed stages are timed on their SPEF.

==============  ==============  ==============  ================  ======
stage           setup SS        hold FF         read ports SS     cells
==============  ==============  ==============  ================  ======
placement       -18.3 ps        -11.8 ps        279.1 / 122.1 ps  58,262
tree            +0.2 ps         +10.0 ps        274.9 / 76.0 ps   63,532
global route    +50.4 ps        -8.9 ps         309.6 / 55.4 ps   63,970
detailed route  +27.7 ps        -16.4 ps        315.3 / 65.9 ps   63,970
repair          -6.4 ps         +5.1 ps         306.4 / 66.0 ps   64,829
Vt swap         +4.4 ps         +5.1 ps         306.4 / 66.1 ps   64,829
==============  ==============  ==============  ================  ======

The read-port column gives setup and hold slack at SS. Placement is timed with ideal clocks, and the later stages with propagated clocks. The placement stage's setup TNS is -250.8 ps, which the tree stage's repair takes to 0.

Not run
-------

drc ran on sign-off's sample of 77 of the die's 384 windows. The repair stage routed every signal net again, as the flow does since run 13, so the incremental routing of the changed nets alone was not tried in this run.
