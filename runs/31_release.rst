Release 1.4
===========

Run 31 is the release run of 1.4. It is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 8ee7879, with build/ a new, empty folder, run from synthesis without a stop. It started at 00:57 and ended its sign-off at 03:19, beside run 30's sign-off runs and a CI run on the same machine.

Repeatability
-------------

Every database but the placed one equals run 30's byte for byte, and so do the views, which are the ones committed in views/::

   2_floorplan.odb  2_scan.odb  3_pdn.odb                 same as run 30
   5_cts.odb  5_grt_setup.odb  5_grt.odb  5_route.odb    same as run 30
   5_eco.odb  5_slew.odb  5_vt.odb  6_final.odb         same as run 30
   views: ulc_slice.lef, the four Liberty views, ulc_slice_chain_pins.csv   same as run 30

The placed database ``4_place.odb`` differs from run 30's in three bytes of one instance record, and the tree stage's database after it is equal again. The stages gave the same figures as run 30's: the same global-route slacks, the same markers round by round in every route, ``eco: worst setup 7.9 ps at SS, worst hold 2.3 ps at FF, slew and port clocks repaired``, the same 8 buffers and 16 changed nets in the slew repair stage, and the same 105 Vt swaps.

Sign-off
--------

``make signoff`` read::

   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ulc_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The record that it wrote equals run 30's, which is committed. Lock was not applicable in the clone, which has no locked limits beside it.

The project's own checks passed on the final database and netlist with their planted cases, with the figures of run 30: the abstract check (12 items, no arc missed at SS or FF), the measured results (25 items, SLVT 13.0% of 63,303 cells), the clock report (``clk`` at FF from 200.6 to 230.2 ps at the 5th and 95th percentiles), the scan shift and the four-state check. ``make signoff`` ended without an error.

The release bars read the same build::

   signoff run signoff/ulc_slice.toml -j 6 --release --out build/signoff/release
   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ulc_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Not run
-------

The stage reports were not made from this build; run 30's, made on equal databases, stand for them.
