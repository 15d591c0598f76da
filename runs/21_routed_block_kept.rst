Run 21: the routed block kept, Vt swaps without a new route
=============================================================

Run 21 takes run 20's routed block (commit b7ff03d, runs/20_clusters.rst) through the repair stage, the Vt swap stage and sign-off of commit a686bed, as ``make signoff`` in the same build. The stages before the repair stage were not run again. Their flow files differ from b7ff03d in comments only (commit bab430e), so their stamps were rewritten and the dates of their databases restored by hand.

Cause
-----

The flow's SPEF of run 20's final database and sign-off's own SPEF gave the same slew on every pin over the limit, to 0.001 ps::

   pin                  sign-off SPEF   flow SPEF (5_eco.spef)
   load_slew11123/A     358.033 ps      358.033 ps at FF
   fanout1119/A         356.385 ps      356.385 ps
   fanout1124/A         354.301 ps      354.301 ps

On the routed block's SPEF, no cell pin was within 5% of the limit, and the four nets that sent run 20 through the full repair lay between 256 and 304 ps. The margin of 20% that run 09 had called for therefore covered nothing but the new route that it caused.

Changes
-------

- The repair stage repairs slew with a margin of 5% (flow/eco.tcl), and keeps flops in LVT in its setup repair.
- The Vt swap stage chooses its swaps in one session and applies them with swapMaster in a second session on a fresh read of the repair stage's database. Every wire is kept, where run 19's stage had to route the nets of its swapped cells again and stopped with DRT-1231. It swaps paths up to a margin of 20 ps, where it had used 5 ps, and keeps the hold buffers as they are, since the resizer counted an HB4xp67 among the Vt twins of BUFx4 and chose the SLVT BUFx4 for it.
- The Vt swap stage reads the constraints again once the SPEF is loaded, as the repair stage does after its port register balancing. The port delays take the register nearest the mean clock arrival as their reference, and on the routed block the repair stage's first reading, without parasitics, gave +14.9 ps of setup where its second gave +7.5 ps.

Repair and Vt swap stages
-------------------------

::

   eco: worst setup 7.5 ps at SS, worst hold 8.4 ps at FF, slew and port clocks met
   eco: no net changed, the routed wires are kept
   [INFO RSZ-0051] Resized 85 instances: 0 up, 0 up match, 0 down, 85 VT
   worst slack max 11.9
   vt swap: 85 cells swapped, every wire kept

The Vt swaps stopped at +11.9 ps on the chain inputs (``psum_in_data[82]`` to ``u_chain/in_data[82]``), each behind two HB4xp67 hold buffers, which the stage kept as they were. The same path read 47.9 ps of hold at FF.

Sign-off
--------

``make signoff`` ended with::

   SIGNOFF FAIL ulc_slice (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The rebuilt check compares release 1.0's committed views with this run's, and the record check finds figures moved from runs/signoff.csv, which this run does not record. Every other check passed, with the worst setup path at SS on the same chain input as in the flow. The project's own checks passed: the abstract check with early arcs and its four planted cases, the measured results (25 items), the clock report and its case, scan shift and the four-state checks.

=============================  ======================  ======================  ======================
sign-off figure                run 17 (release 1.0)    run 20                  run 21
=============================  ======================  ======================  ======================
setup at SS                    +4.4 ps                 +7.7 ps                 +10.9 ps
hold at FF / TT / SS           +6.0 / +12.9 / +14.7    +5.1 / +7.5 / +5.9      +8.2 / +19.4 / +30.3 ps
slew                           0.280 ns                0.358 ns, 12 pins over  no pin over 0.32 ns
port skew                      22.1 ps                 32.2 ps                 32.6 ps
clock slew at TT               46.6 ps                 51.0 ps                 50.7 ps
clock skew                     110.4 ps                107.1 ps                102.6 ps
cells                          64,829                  61,946                  61,853
cell area                      9,493.68 um2            9,303.22 um2            9,293.00 um2
power on the workload          83.27 mW                80.92 mW                80.93 mW
logic power (less SRAMs)       17.64 mW                15.29 mW                15.30 mW
clock power                    6.68 mW                 4.43 mW                 4.42 mW
static drop                    1.62%                   1.36%                   1.36%
=============================  ======================  ======================  ======================

``make clock-report`` on the final database with sign-off's SPEF::

   figure                                 run 20 final       run 21 final
   clk flops at FF, p5 to p95             193.2 to 226.5     191.6 to 225.4 ps
   clk flops at SS, min to max            281.8 to 398.3     281.9 to 393.2 ps
   east less west at FF                   9.2                8.6 ps
   hold cells                             1,958 (199.8)      1,872 (191.0 um2)
   clock network cells                    1,171 (304.7)      1,171 (304.7 um2)
   clock network power at TT              4.427 (29.5%)      4.425 mW (29.5%)
   hold cells' power at TT                0.078 (0.5%)       0.072 mW (0.5%)

Every hold cell of run 21 comes from the global-route stage. SLVT cells are 14.2% of the total (``make measure``).

Not run or not met
------------------

- The views of this run were not committed, so sign-off's rebuilt check fails.
- Setup at SS is +10.9 ps, against the target of +15 ps.
- The clock spread at FF is 33.8 ps from the 5th to the 95th percentile, against the target of 25 ps.
- The global-route stage's repair left 52 scan flops in SLVT, where the specification keeps flops in LVT. No sign-off check covers it.
