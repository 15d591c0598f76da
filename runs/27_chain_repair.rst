Release 1.3, first layout
=========================

Run 27 lays out the block of release 1.3, which mends five faults of releases 1.1 and 1.2 in the chain, the lanes and the bridge (design review, rows CR-1 to CR-5) and carries release 1.2's saturation flag in its RTL. The change touches ``ulc_chain`` throughout, adds a run tag from ``ulc_stream_in`` through the detector, the sequencer and the lanes, a shift register per lane subcarrier and a changed reset of ``response_error``, so it was made as a new layout and not as an ECO. It is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` from a clean clone of commit 3bc7bd2 with an empty build/.

Flow
----

Synthesis gave 7,695 um2 of standard cells against 7,854 um2 at RTL freeze, so the outline stays. Placement, the tree and the global-route stage ran as in release 1.1. The global router needed its extra iterations after the first route, and both of its routes ended with no overflow. The detailed router ended clean::

   5_route:  21711  3831  3060  51  6  5  5  0

@ROUTE@

Repair stage
------------

The repair stage read the routed block on its SPEF::

   eco: worst setup -16.5 ps at SS, worst hold 6.5 ps at FF, slew and port clocks met

Every one of the 71 setup misses was a chain input, ``psum_in`` to ``u_chain/in_data`` (and ``in_symbol[1]``), behind two ``HB4xp67`` that the hold repair on global routes had put there, the same paths that limited release 1.1's setup (run 21). The stage then took its full repair, and ``repair_timing -setup`` stopped with a segfault in the resizer's buffer removal (``rsz::UnbufferMove`` estimating slews through ``grt::GlobalRouter::getPinGridPositions``), a fault of the tool. The Vt swap stage exists for these paths, so the stage now keeps the routed wires when the setup misses lie within its margin of 20 ps (commit 957471d), and the run went on from the routed database.

The Vt swap stage took 164 hold buffers to SLVT, after which the resizer's repair stopped with ``EST-0104 inconsistent parasitics state``. The stage now reads the parasitics again after those swaps (commit d4f038f), and it chose 170 swaps::

   worst slack max -16.5    before the swaps
   vt swap: 164 hold buffers on setup paths to SLVT
   worst slack max 17.5
   worst slack max 20.2     after six more Vt swaps
   worst slack min 6.5
   vt swap: 170 cells swapped, every wire kept

@SIGNOFF@
