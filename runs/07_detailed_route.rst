Detailed routing of the first full pass
=======================================

The detailed router ran again from the global route database of run 06 (commit 0f42f8f, RTL at freeze), with eight threads and the same seed. It repeated run 06 exactly for the first thirteen rounds.

Convergence
-----------

Violations after each round, from the router's log::

   0th  36178    8th   1648    16th   392    24th   100    32nd    23
   1st  14117    9th   1301    17th   541    25th   100    33rd    23
   2nd  12018    10th   932    18th   295    26th    80    34th    22
   3rd   4597    11th   637    19th   257    27th    78    35th    22
   4th   3253    12th   571    20th   181    28th    78    36th    16
   5th   2644    13th   511    21st   149    29th    32    37th    16
   6th   2277    14th   494    22nd   122    30th    26
   7th   2008    15th   436    23rd   118    31st    23

From the 38th to the 46th round the count went 14, 14, 14, 14, 11, 11, 11, 10 and 10.

The rounds took 7 to 20 minutes each up to the 24th and a few minutes each after it, about five and a half hours in all. From the fourth round on, most of each round ran on one or two threads, on the few tiles that still held markers.

Almost every marker left after the 8th and the 16th rounds lies in the north band, above the macros (from the router's reports of those rounds)::

   =====================  ===========  ============
   area (x, y in um)      8th round    16th round
   =====================  ===========  ============
   160 to 190, 120 to 140  1,280        280
   70 to 90, 120 to 140    309          107
   elsewhere               59           5
   =====================  ===========  ============

Both areas are the ends of the north lane region, where it widens over the MAP0 and MAP1 columns in the west and the WB0 column and the scaler channel in the east. The north band is 23 um tall between the macro tops and the port band. It holds two of the three lanes, the chain with its 576 result bits from the lanes, and the psum_out flops, and the cells above a macro reach the rest of the block only through M5 and above. Global routing had left its 126 edges over capacity at the same places. The markers are end-of-line keep-out (184 of 392 after the 16th round), shorts (79) and spacing on M2 to M4.

Probes at global route
----------------------

Each probe started from the clock tree database of run 06 and was judged at global route, before repair:

=================================================  ========  ===========  ===========
probe                                              overflow  worst setup  worst hold
=================================================  ========  ===========  ===========
run 06 as built (clock nets on M4 to M7)           126       -164.7 ps    -54.6 ps
clock nets on M5 to M7 only                        307       -107.0 ps    -98.3 ps
the CUGR global router                             18,412    -547.7 ps    -101.6 ps
macro band 16 rows south, from the floorplan on    2,827     -814.0 ps    -98.0 ps
=================================================  ========  ===========  ===========

With the clock nets on M5 to M7, M6 overflowed by 221 edges, since every horizontal clock wire across the macro band then shares M6 with the grid's straps. In the band-shift probe the register file region placed in a broken pattern with empty diamonds, and its timing was far off. None was taken up.

Hold repair with the global route database reloaded from its guides took 48 s, leaving one SRAM data input (``g_sbuf[3].u_sbuf/u_ram/wd_in[4]``) at -22.6 ps although its setup slack is 678.3 ps. The repair stage now gives each such pin a delay cell of its own.

Sign-off probes before routing
------------------------------

On a filled copy of the global route database of run 06, rtl (126 s), equiv, structure and crossings passed, as did placement, grid and macros. drc failed one rule that stock blocks keep::

   fail rule/M5.W.3: 102 of 'M5 horizontal width may not be an even integer multiple of its
   minimum width' at (79.45, 0.38) in ulc_slice, (79.45, 0.00) in ulc_slice ...

The markers are the chain pins, which the floorplan draws 48 nm wide on M5, twice the minimum width. The floorplan now draws them one track (24 nm) wide. power and ir could not run on the unrouted copy (no routed net to extract).

These results are from an unrouted copy and stand for no sign-off figure.

Not checked in this run
-----------------------

The router was still clearing its last 10 markers after 47 rounds when this record was written, and it writes no database before it ends. The routed-block repair stage, fill, stream-out, the SPEF views and the whole sign-off run were therefore not reached in this run.
