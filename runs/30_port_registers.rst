Release 1.4, port registers at their pins
=========================================

Run 30 lays out release 1.4 again, with the RTL and testbench of run 29, after four faults of run 29's layout had been traced to their causes.

Causes
------

The chain band of run 29 is an exclusive fence along the north edge, and the placer drew the north port register along it towards the chain's middle stage: its flops stood 49 um from their pins in the median and up to 75 um. ``buffer_ports`` then put each output buffer on its pin, outside the core, where legalization's test for the band missed it, so the buffers were pushed out of the band, to the east end of the north lane region, up to 81 um from their pins. The port nets ran flop to buffer to pin over up to 160 um of wire, which ``write_timing_model`` does not model well: the ``psum_out_data`` arcs of the Liberty views lay up to 28.2 ps before the flat block's (run 29's abstract check).

The 119 SLVT flops of run 29 were not chosen by the repair stage, as its record had it: 9 came from the placement repair, 20 from the tree stage and 90 from the setup repair on the global routes, 91 of them in the north port register. Only the repair stage kept flops out of SLVT.

The clock leaf at 90.5 ps (``clkbuf_leaf_45_clk``) stood at (87.5, 115.0) um, in the notch between the two boxes of the north lane region, 15 um west of the centre of its 12 registers, all of which lie in that region. Leaf nets are routed like signal nets, mostly on M2 and M3, since the global router keeps only the tree's upper nets on the clock layers, and that leaf had 81 of its 90 wire segments there. A larger driver brought the slew to 81.5 ps at best, so the wire was the cause.

The slow signal net came from the repair stage's new route of every signal net, on which the repair had run with the 5% slew margin meant for kept wires.

Fix
---

Commit cead6fb holds the chain port registers in the rows beside their pins through global placement, three staggered rows on each edge for the 0.672 um pin pitch, puts the north port buffers into the chain band, keeps every ``SDFH`` out of SLVT in every repair, moves a clock leaf buffer or gate clone that stands outside the fences, with most of its registers in one fence, to the centre of those registers and into that fence, and repairs slew with the global-route margin of 20% before the repair stage's new route::

   place: 198 south port registers at their pins in 3 rows, pin pitch 0.672 um
   place: 198 north port registers at their pins in 3 rows, pin pitch 0.672 um
   legalize: clock leaf clkbuf_leaf_53_clk joins regfile at the centre of its 12 registers there
   legalize: clock leaf u_chain/u_beat_gate/u_icg_1 joins chain at the centre of its 12 registers there

The tree stage moved 130 such cells: 55 leaf buffers (20 into the register file region, 22 into the lane regions and 13 into the chain band) and 75 clock gate clones of the chain into the chain band.

Flow
----

The run is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` in a new clone of commit cead6fb with a new, empty build/. Synthesis, placement and the tree took 20 minutes. The stage reports, made afterwards on the same build, read::

   4_place:  slow: worst setup slack 3.7 ps, worst hold slack 11.3 ps
   5_cts:    slow: worst setup slack -15.6 ps, worst hold slack -73.6 ps

The setup miss after the tree lies on ``psum_in_valid``, through the reset gate of its register. Setup and hold are repaired on the global routes, which read +12.4 ps of setup and +9.9 ps of hold after their repairs, with no edge over capacity after either global route. The detailed router ended clean in 8 rounds::

   23553  4838  3674  115  2  1  1  0

The repair stage read the routed block on its SPEF::

   eco: worst setup 7.9 ps at SS, worst hold 2.3 ps at FF, slew and port clocks repaired

Three slew misses within the 5% margin sent it to the full repair (72 buffers removed, 57 cells to SLVT, 92 hold buffers), and the new slew repair at 20% added 20 buffers on 16 nets before every signal net was routed again, clean in 7 rounds::

   23306  2428  1229  35  9  9  0

The first sign-off of that block still found five pins on two nets over the slew limit at SS, both on wires of the new route::

   fail slew/func/SS: 5 pins over; worst g_lane[2].u_lane/g_slot[1].held[33]$_DFF_P_/D 0.3552 ns (at most 0.32)

Both drivers were ``BUFx2`` that the Vt swap stage had already taken to SLVT. Commit 6d0e499 adds the slew repair stage between the repair stage and the Vt swaps. It repairs slew on the SPEF of the repaired block, locks every unchanged cell through legalization, routes only the nets that it changed and fails rather than routing every net again. The build was taken on from the repair stage's database::

   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   slew repair: 16 nets changed

The route of the 16 nets, which the detailed router extends to neighbouring wires where it must, ended clean in 6 rounds (182, 13, 7, 1, 1, 0) after 14 minutes, with no DRT-1231. How many other nets it moved was not counted. The Vt swap stage then took 104 hold buffers on setup paths and one driver over 98% of the slew limit to SLVT, and read +20.3 ps of setup and +6.9 ps of hold on the flow's SPEF.

Sign-off
--------

The views of this build were copied to views/ (commit 41f93a5), since the rebuilt check compares them, and the two pending rows of run 29, under which nothing failed any more, were removed (commit 8ee7879). ``signoff run signoff/ulc_slice.toml -j 6 --record`` on the same build read::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  electrical   13 of 13 items passed, 412 s
   PASS  slack        39 of 39 items passed, 413 s
   PASS  clocks       16 of 16 items passed, 676 s
   PASS  ir           2 of 2 items passed, 739 s
   PASS  drc          3 of 3 items passed, 974 s
   SIGNOFF PASS ulc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The release bars on the same build, ``signoff run signoff/ulc_slice.toml -j 4 --release --out build/signoff/release``, read::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ulc_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

=================================  ======================  ======================
sign-off figure                    release 1.4 (run 29)    release 1.4 (run 30)
=================================  ======================  ======================
setup at SS                        +23.2 ps                +20.5 ps
setup at TT / FF                   +82.6 / +105.7 ps       +106.8 / +139.3 ps
hold at FF / TT / SS               +2.8 / +4.4 / +3.4 ps   +6.9 / +13.8 / +18.6 ps
worst slew at SS                   0.342 ns, one net over  0.300 ns
port skew at SS, clk               26.0 ps                 27.3 ps
clock slew at TT                   90.5 ps, one leaf over  47.3 ps
static drop VDD / VSS              1.31% / 1.41%           1.50% / 1.40%
router markers, DRC                0, 0                    0, 0
cells                              63,464                  63,303
cell area                          9,461.4 um2             9,421.9 um2
SLVT flops                         119                     0
power on the workload, TT          81.55 mW (estimate)     81.34 mW (estimate)
clock power                        4.78 mW                 4.62 mW
throughput                         105.38                  105.38
=================================  ======================  ======================

The worst setup path at SS now runs from ``psum_in_data[186]`` into the south port register, whose flops stand at their pins, where the slack depends on the port's input delay and the register's clock arrival alone.

The project's own checks passed on the final database and netlist of that build, each with its planted cases: the abstract check (611 pins, every shape covered, every arc within 1.4 ps at SS and 1.3 ps at FF, the ``psum_out_data`` arcs within 1.0 ps), the measured results (25 items: register file 5,713 cells in its region, read ports 309.7 ps of setup and 85.9 ps of hold at SS, 554.4 and 36.9 ps at FF, SLVT 13.0%), the clock report (``clk`` at FF from 200.6 to 230.2 ps at the 5th and 95th percentiles, 29.6 ps, 2,225 hold cells, clock network 4.62 mW of 15.32 mW of logic at TT), the scan shift (five ``clk`` chains of 1,443 flops, two of 1,444 and the ``hclk`` chain of 97) and the four-state check on RTL and netlist. The north port flops stand 3.5 um from their pins in the median and 4.2 um at most, the south ones 2.9 and 3.8 um, and the north port buffers 2.3 and 3.6 um.

Not run
-------

Run 30 is not a release run: its clone started at commit cead6fb, and the slew repair stage, the views and the pending rows were pulled in as the run reached them, so the stages from the slew repair on ran in a build that the first sign-off had already read. The release run of commit 8ee7879 from a new clone with an empty build/ is run 31 (runs/31_release.rst).

.. image:: ../doc/images/ulc_slice_routed_run30.png
