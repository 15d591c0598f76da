Runs
====

Each run that decided something has a record beside this table. Figures are from the run's own reports: WNS and hold in the functional mode, placement parasitics up to the clock tree, global route parasitics after global routing, and on routed blocks (runs 08 and 09) the SPEF written in its own session and read back. Run 10 was tried three times (runs/10_clock_and_hold.rst). Try a gives the global-route stage's figures and the detailed router's markers when it was stopped, and try c the routed SPEF read back. Try b changed only the tree builder's options, was stopped in the tree stage's repair and reverted, and its figures are from before that repair. Run 11 is run 10c's routed block after the repair stage, read by sign-off. Run 12 took run 10's placement through the tree and global-route stages again with one thread, and its routed block is read on its SPEF. Runs 13 and 14 are run 12's routed block after two versions of the repair stage, timed on the stage's SPEF, and their overflow is that of the stage's own global route. Run 15 is run 14's block after the Vt swap stage, and its figures are sign-off's. Run 16 is ``make signoff`` from a clean checkout, whose databases equal those of runs 12, 14 and 15. Run 17 is the release run, ``make signoff`` from a clean checkout of commit 30453c0, with the stage reports made from its databases, and its overflow is that of the repair stage's own global route. Run 18 is a stopped try at routing only the changed nets, on run 16's routed block. Run 19 took run 17's placement through a new tree stage and hold repair on global routes; its figures are those of the repair stage's SPEF, read at the start of the Vt swap stage, which stopped. Run 20 took the same placement through sink clusters of up to 12, port registers balanced after the tree and a hold margin of 15 ps to sign-off, and its figures are sign-off's. Run 21 took run 20's routed block through the repair and Vt swap stages of commit a686bed to sign-off, without a new route, and its figures are sign-off's. Run 22 took run 21's repaired block through the Vt swap stage of commit e53f487 to sign-off. Run 23 is the release run of 1.1, ``make signoff`` from a clean checkout of commit aa84d79, whose databases equal run 22's, and its overflow is that of the global-route stage's first route. Run 24 is the first run of release 1.2's ECO on run 23's final database, and its DRC column gives the held-net route's violations. Run 25 took run 24's patched database through the new route, repair, final and views stages to the ECO's sign-off, and its figures are sign-off's; its overflow is that of the held route's global route. Run 26 is the release run of 1.2, ``make signoff`` from a clean checkout of commit 8ff865a, whose release 1.1 databases equal run 23's and whose ECO database equals run 25's, and its figures are those of the ECO's sign-off. Run 27 lays out release 1.3 from a clean clone of commit 3bc7bd2, with the repair, Vt swap and sign-off rules of commits 957471d, d4f038f and 3664abf pulled in as the run reached them, and its figures are sign-off's; its overflow is that of the global-route stage's routes after the router's extra iterations. Run 28 is the release run of 1.3, ``make signoff`` from a clean clone of commit 3664abf, whose databases equal run 27's, and its figures are sign-off's. Run 29 lays out release 1.4 in a clone of commit df9eef9, with the Vt swap stage of commits 517fd25 and 04821fd and the testbench of acac26b pulled in as the run reached them, and its figures are sign-off's; its overflow is that of the global-route stage's last route. Run 30 lays out release 1.4 again from a new clone of commit cead6fb with an empty build/, with the slew repair stage of commit 6d0e499, the views of 41f93a5 and the pending rows of 8ee7879 pulled in as the run reached them, and its figures are sign-off's at commit 8ee7879. Run 31 is the release run of 1.4, ``make signoff`` from a clean clone of commit 8ee7879, whose databases from the tree stage on equal run 30's, and its figures are sign-off's. Overflow is the global router's count of edges over capacity.

===  ========  ===================  ==========  ==========  =============  ========  =====  ==============================
run  commit    stage reached        WNS (SS)    TNS         hold (FF)      overflow  DRC    area
===  ========  ===================  ==========  ==========  =============  ========  =====  ==============================
01   754479e   synthesis            not timed   not timed   not timed      none      none   52,028 logic cells, LANES 3
02   a86f7fa   detailed placement   -102.1 ps   -689.9 ps   -9.4 ps        none      none   55,729 cells
03   4b37467   detailed placement   +4.6 ps     0.0 ps      -8.3 ps        none      none   54,412 cells, core 34,264 um2
04   a643982   detailed placement   +1.4 ps     0.0 ps      -10.0 ps       none      none   56,486 cells, core 34,264 um2
05   90605bd   clock tree           +0.7 ps     0.0 ps      +6.3 ps        none      none   clock gate clones, flow mode
06   95225cb   global route         -15.5 ps    -105.6 ps   -54.6 ps       126       none   64,113 cells, core 34,264 um2
07   2cddb19   detailed route       as run 06   as run 06   as run 06      126       10     router markers after 47 rounds
08   cee01fd   fill, GDS, sign-off  -109.0 ps   -1,587 ps   -31.5 ps (SS)  31        2      63,672 cells; SPEF read back
09   4605709   fill, GDS, sign-off  -72.1 ps    -956.3 ps   -54.8 ps       17        0      66,187 cells; repair stopped
10a  9d996f8   detailed route       -3.0 ps     -3.0 ps     -2.6 ps        503       3,106  70,197 cells; route stopped
10b  9d996f8   clock tree           -392.8 ps   not read    -73.4 ps       none      none   before repair; 6,496 hold buffers
10c  110a6ce   detailed route       -61.4 ps    -483.1 ps   -15.7 ps       66        4      67,154 cells; SPEF read back
11   1eb39d5   fill, GDS, sign-off  -68.1 ps    -388.9 ps   -11.3 ps       not read  1      67,797 cells; repair stage, full route
12   61fb75c   detailed route       +27.7 ps    0.0 ps      -16.4 ps       1         0      63,970 cells; scan order by clock group
13   3d2d58a   fill, GDS, sign-off  +1.3 ps     0.0 ps      -5.6 ps        0         0      64,244 cells; repair stage, full route
14   897eff5   fill, GDS, sign-off  -6.4 ps     -10.0 ps    +5.1 ps        7         0      64,829 cells; clock wires kept
15   529fe1a   SIGNOFF PASS         +4.4 ps     0.0 ps      +6.0 ps        not read  0      64,829 cells; two Vt swaps
16   1af7ec4   SIGNOFF PASS         +4.4 ps     0.0 ps      +6.0 ps        not read  0      64,829 cells; clean checkout
17   30453c0   SIGNOFF PASS         +4.4 ps     0.0 ps      +6.0 ps        7         0      64,829 cells; release 1.0
18   30453c0   detailed route       not timed   not timed   not timed      1         stop   repair route of changed nets
19   feaa0c8   repair stage         -14.3 ps    not read    -4.9 ps        0         0      1,962 hold cells; Vt swap stopped
20   b7ff03d   SIGNOFF FAIL         +7.7 ps     0.0 ps      +5.1 ps        0         0      61,946 cells; slew 12 pins over
21   a686bed   SIGNOFF FAIL         +10.9 ps    0.0 ps      +8.2 ps        not run   0      61,853 cells; views not committed
22   e53f487   SIGNOFF FAIL         +19.4 ps    0.0 ps      +8.2 ps        not run   0      61,853 cells; views not committed
23   aa84d79   SIGNOFF PASS         +19.4 ps    0.0 ps      +8.2 ps        4         0      61,853 cells; release 1.1
24   ea3bd7d   ECO route            not timed   not timed   not timed      0         open   +151 and -14 cells; ECO
25   8ff865a   SIGNOFF FAIL         +19.8 ps    0.0 ps      +7.7 ps        0         0      61,994 cells; ECO, record row missing
26   8ff865a   SIGNOFF PASS         +19.8 ps    0.0 ps      +7.7 ps        0         0      61,994 cells; release 1.2
27   3bc7bd2   SIGNOFF PASS         +20.7 ps    0.0 ps      +6.5 ps        0         0      62,402 cells; release 1.3 layout
28   3664abf   SIGNOFF PASS         +20.7 ps    0.0 ps      +6.5 ps        0         0      62,402 cells; release 1.3
29   df9eef9   SIGNOFF FAIL         +23.2 ps    0.0 ps      +2.8 ps        1         0      63,464 cells; release 1.4, slew
30   cead6fb   SIGNOFF PASS         +20.5 ps    0.0 ps      +6.9 ps        0         0      63,303 cells; release 1.4 layout
31   8ee7879   SIGNOFF PASS         +20.5 ps    0.0 ps      +6.9 ps        0         0      63,303 cells; release 1.4
===  ========  ===================  ==========  ==========  =============  ========  =====  ==============================
