Clean checkout
==============

Run 16 is ``make signoff`` from a clean clone of commit 1af7ec4, with build/ a new, empty folder. It ran with eight threads from synthesis through detailed routing. When the repair stage had just begun, make was stopped and started again with ``NUM_CORES=14 SIGNOFF_CORES=14``, so the repair stage, the Vt swap stage, fill, views and sign-off ran with fourteen threads. The second start rebuilt nothing that the first had finished, since every stage's inputs were unchanged. From the first start to the sign-off verdict took 2 hours 19 minutes.

Repeatability
-------------

The databases of this run are identical byte for byte to those of runs 12, 14 and 15 at every stage, although those stages had run with one, eight and fourteen threads::

   4_place.odb  5_cts.odb  5_grt.odb  5_route.odb   same as run 12
   5_eco.odb                                        same as run 14
   5_vt.odb  6_final.odb                            same as run 15

The GDS files differ only in their time stamps' bytes, and sign-off's rebuilt check found the committed LEF, Liberty views and chain pin order equal to the ones this run built. The detailed router gave the same counts of markers round by round as before::

   5_route:  24050  5889  4476  332  100  18  1  1  0
   5_eco:    23663  2712  1594  298  131  47  8  6  6  0

Sign-off
--------

Sign-off read::

   SIGNOFF PASS ulc_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of its report equals run 15's except the RTL simulation's run time, and the record check found all 16 figures of runs/signoff.csv again. The project's own checks passed on this run's final database: the abstract check and its planted cases, the measured results and theirs, and the scan shift and four-state checks of the final netlist with theirs.

Not run
-------

``signoff run --release`` has not been run.
