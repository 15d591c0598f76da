Release 1.3
===========

Run 28 is the release run of 1.3. It is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 3664abf, with build/ a new, empty folder, run once from synthesis to the last of the project's own checks without a stop. It started at 11:31 and ended its sign-off at 13:48, beside run 27's sign-off and a CI run on the same machine. ``signoff run signoff/ulc_slice.toml --release`` then read the same build.

Repeatability
-------------

Every database equals run 27's byte for byte, and so do the views, which are the ones committed in views/::

   2_floorplan.odb  2_scan.odb  3_pdn.odb  4_place.odb      same as run 27
   5_cts.odb  5_grt_setup.odb  5_grt.odb  5_route.odb    same as run 27
   5_eco.odb  5_vt.odb  6_final.odb                       same as run 27
   views: ulc_slice.lef, the four Liberty views, ulc_slice_chain_pins.csv   same as run 27

The detailed router gave the same counts of markers round by round, the repair stage kept the routed wires (``eco: worst setup -16.5 ps at SS, worst hold 6.5 ps at FF``) and the Vt swap stage chose the same 170 swaps. Run 27 had reached the same databases with the flow scripts of 3664abf pulled in before the stages that they change had run.

Sign-off
--------

``make signoff`` read::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The record that it wrote equals run 27's, which is committed.

The release bars read the same build::

   signoff run signoff/ulc_slice.toml -j 6 --release --out build/signoff/release
   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ulc_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Lock was not applicable in the clone, which has no locked limits beside it.

The project's own checks passed on the final database and netlist with their planted cases, with the figures of run 27: the abstract check (12 items, no arc missed at SS or FF), the measured results (25 items), the clock report (``clk`` at FF from 197.0 to 229.1 ps at the 5th and 95th percentiles, 32.1 ps), the scan shift and the four-state check. ``make signoff`` ended without an error.
