# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 52,000 logic cells (64,000 cells with scan, clock tree and repair).

![routed ulc_slice](doc/images/ulc_slice_routed_run09.png)

The routed and filled block of run 09 (runs/09_repaired_block.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | -72.1 ps, 34 endpoints, 0.956 ns in all, sign-off on the routed block before repair (run 09); -3.0 ps on global routes after the global-route stage's setup and hold repair (run 10, first try) | runs 09 and 10 |
| compute clock at SS, setup after placement | 889 ps, within 45 ps | +6.5 ps, TNS 0, ideal clocks | run 06 |
| compute clock at SS, setup after the tree | 889 ps | +0.3 ps, TNS 0, placement parasitics | run 06 |
| hold at FF | >= 0 | -54.8 ps, 477 endpoints (TT -38.2 ps, SS -29.0 ps), sign-off on the routed block before repair (run 09); -2.6 ps on global routes after the global-route stage's hold repair (run 10, first try) | runs 09 and 10 |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload run |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make function` |
| coverage | 90% of lines and branches | 100% of lines, 378 of 379 branches | `make function` |
| lane count | 3 to 5, nearest 50,000 logic cells | 3 (52,028 logic cells) | run 01 |
| utilization at RTL freeze | 52% | 51.6% (7,854 um2 of cells and 9,831 um2 of macros in 34,264 um2) | run 06 floorplan |
| outline | about 1.6:1 | 233.28 x 146.88 um, 1.59:1, fixed at RTL freeze | run 06 |
| SLVT share | <= 28% of cells | 13.2% of 66,187 cells | stage report, run 09 routed database |
| static IR drop per rail | <= 3% | not measured in run 09 (its workload fails, see Open items); 1.34% VDD and 1.63% VSS by sign-off on run 08's placement with the new grid and feed model | run 09 |
| read-port paths, setup | reported at SS and FF | 304.3 ps SS, 543.3 ps FF, final database with its SPEF | `make measure`, run 09 |
| read-port paths, hold | reported at SS and FF | 62.9 ps SS, 22.4 ps FF, final database with its SPEF | `make measure`, run 09 |
| register file in one region abutting the lanes | placed design | held (66 of 66 floorplan items; measured item held on the final database) | scripts/check_floorplan.tcl, `make measure`, run 09 |
| global route overflow | 0 | 17 edges after 10 rounds (run 09); 66 after the hold repair at global route with a 5 ps margin, 503 with 15 ps (run 10) | runs 09 and 10 |
| port register clock skew | within 44.45 ps of the mean | 78.3 ps at SS, 28 of 538 port registers over, worst the reset synchronizer u_rst_clk/second (late); clock slew 46.0 ps at TT against 60 ps | sign-off, run 09 |
| scan chains | 7 equal clk chains, 1 hclk chain | flushed on the run 08 final netlist (1,433 to 1,434 flops on clk, 97 on hclk); the run 09 final netlist timed out, its unclocked clone stops one chain | `make scan-shift`, runs 08 and 09 |
| control outputs after reset | never unknown | known on RTL and the run 09 final netlist | `make xcheck` |
| detailed routing | no violations | none, after 17 rounds (51 min, twelve threads) (run 09); 3,106 markers after eight rounds with 9,129 hold buffers in the block, stopped (run 10, first try) | runs 09 and 10 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 checks pass (drc, lvs, routing, grid, macros, placement, corners, parasitics, sdc, bench and the rest); slack, electrical, clocks and ir are open, and gatesim, equiv, rtl, structure, crossings, constrained and power fail on one clock gate clone that the tree builder left unclocked; every miss is in signoff/pending, and the run with those rows ends SIGNOFF OPEN (19 passed) | run 09 |

The block is not signed off. The run records in runs/ say what each run checked. What is still open is listed under Open items and in signoff/pending.

## RTL freeze

The RTL is frozen at commit cc19165. Its synthesized netlist has 7,854 um2 of standard cells and the nine SRAMs take 9,831 um2, so at 52% utilization and about 1.6:1 the core is 233.28 x 146.88 um (51.6%, 1.59:1). The outline is fixed in flow/flow.mk, and later netlists do not move it.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `build/` holds every result and is not committed. views/ holds the LEF, the Liberty views and the chain pin order of run 09's final database, written by `make views`; sign-off compares them with a rebuild. doc/integration.rst gives the integration notes.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | the same with coverage and mutants |
| `make synth floorplan scan pdn place` | synthesis, then the project's own OpenROAD stages, one database each under build/ulc_slice |
| `make cts global-route route final gds` | clock tree, global and detailed routing, fill and stream-out, each with its stage report |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make scan-shift xcheck` | scan shift through every chain, and the four-state reset check (RTL and netlist) |
| `make measure` | the measured results that sign-off does not give, from a database |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode, chain pin order |
| `make check-abstract check-abstract-cases` | the LEF and Liberty views against the routed block, and the planted cases that it must reject |
| `make signoff` | everything to GDS, the views, the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv) and the own checks of the final database and netlist |

The test command is `bash .ci/run`. It runs the function checks (lock, design, bench, coverage and mutants), the flow through placement, the early sign-off run on the placed database, the floorplan check, and the scan shift and reset checks of the placed netlist, and prints a closing line of passed and failed steps.

## Open items

- Sign-off of run 09 (runs/09_repaired_block.rst) is not signed off. The tree builder left the clock pin of one clock gate clone (`u_det/g_sum[1].u_sum_gate/u_icg_9`) unconnected, so four detector flops had no clock, and gatesim, equiv, rtl, structure, crossings, constrained, power and ir fail on that alone. The tree stage now hangs any sink that the builder leaves off on its nearest ungated leaf, and in run 10 it hung this one on `clkbuf_leaf_18_clk`, but run 10 has not reached sign-off.
- Run 10 (runs/10_clock_and_hold.rst) clocks each SRAM from a buffer beside its trunk driver and repairs hold at global route on the global routes' parasitics. With a 15 ps hold margin the global-route stage ended at -3.0 ps of setup and -2.6 ps of hold on its global routes, but the 3,973 hold buffers (9,129 with the tree stage's) crowded the routing around the weight banks, and detailed routing stood at 3,106 markers after eight rounds and was stopped. A try of the tree with the gates' insertion delay counted needed more hold buffers and was reverted. With a 5 ps hold margin at global route (1,012 hold buffers, 66 edges over capacity) the stage ended at +3.0 ps of setup and -6.4 ps of hold at FF on its global routes; its detailed routing ended at 4 markers after 30 rounds, and on the SPEF the routed block reads -61.4 ps of setup at SS and -15.7 ps of hold at FF (-26.2 ps at SS) before repair (run 10, third try). The repair stage and sign-off of that block have not been run.
- The repair stage (flow/eco.tcl) runs on the routed block: it balances the port registers on the SPEF, times the repair on the SPEF of each corner, with placement estimates for changed nets, and then routes the changed nets again after a fresh global route. On run 08 it took setup from -109.0 to -52.2 ps and hold at FF from -31.5 to +4.8 ps. In run 09 its detailed routing of 5,123 changed nets (2,872 hold buffer cells, which legalization pushed up to 64 um from their pins) had not converged after four rounds and was stopped, so run 09 was filled from the routed database (`ULC_FINAL_SOURCE=5_route`) and `make signoff` from a clean checkout does not yet reach fill through the repair stage. An incremental global route of the changed nets (`-start_incremental`, `-end_incremental`) on run 09's routed block had not ended after 13 minutes, so the stage keeps the fresh global route.
- Run 09 before repair misses setup by 72.1 ps at SS (34 endpoints) and hold by 54.8 ps at FF (477 endpoints), and 19 pins break the 0.32 ns slew limit (423 in run 08). The repair stage now repairs slew with a 20% margin.
- Port skew is 78.3 ps at SS against 44.45 ps (28 of 538 port registers, run 09). The reset synchronizer `u_rst_clk/second` and the output clones of `u_chain` were late because the tree stage had delayed them on its placement estimate. The repair stage now balances the port registers again on the SPEF; on run 09's routed block this took them from 346.9-447.1 ps to 352.2-382.1 ps by its own timing, which sign-off has not yet read.
- The static drop of run 09 was not measured, since its workload fails. With the pad feed and the new strap pitches, sign-off's ir read 1.34% VDD and 1.63% VSS on run 08's placement. The stage report's own drop estimate still feeds single bumps and reads about 5%; it is not the sign-off model.
- The gap between the global-route estimate and the SPEF fell from 81 ps (run 08) to 47 ps with the fitted estimates, against an aim of about 20 ps.
- drc ran on 77 of the die's 384 windows, its own sample (run 09); the rest of the die has not been checked by the deck.
- Hold is repaired after the tree, at global route on the global routes' parasitics written as SPEF and read back (repair on the global routes themselves had not ended a first pass over 901 endpoints after 20 minutes, run 06), and on the routed block. Most of the hold buffers serve flop-to-flop paths whose capture clock comes late in the tree, so the tree's skew (143 ps of setup skew at SS in the tree stage's own report) is the next cause to fix.
- Two mutants survive. One moves an ERROR response one hclk earlier when `rst_n` comes in the first two cycles of the first compute access after `hresetn`. The interface allows both outcomes, so no run can tell them apart. The other removes the reset of the input ring address and is equivalent. After `rst_n` every beat is discarded until a slot start with CTRL.RUN set, so every sample buffer word that the lanes read after a reset was written after it. The address is used only as the sample buffers' write address and, through the RB tag, as the base of the lanes' read addresses, so another start value moves every write and every read by the same amount modulo 256, while the register file halves, the throttle and the sequencer's queue are reset and count RBs. This rests on the discard rule of the interface's Sample stream section. The reset test checks it with a reset inside an RB with the ring near word 210, followed by two whole symbols against the model, and the port traces of the mutant and the RTL were identical in every bench run. A four-state simulation would show the unreset address as unknown, which the mutant check, being two-state, does not see.
