# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 52,000 logic cells (67,797 cells with scan, clock tree and repair in run 11).

![routed ulc_slice](doc/images/ulc_slice_routed_run11.png)

The routed and filled block of run 11 (runs/11_repair_stage.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | -68.1 ps, 13 endpoints, 0.389 ns in all, sign-off after the repair stage (run 11); +27.7 ps, TNS 0, on the SPEF of the routed block before repair with the scan chains stitched by clock group (run 12) | runs 11 and 12 |
| compute clock at SS, setup after placement | 889 ps, within 45 ps | +6.5 ps, TNS 0, ideal clocks | run 06 |
| compute clock at SS, setup after the tree | 889 ps | +0.3 ps, TNS 0, placement parasitics | run 06 |
| hold at FF | >= 0 | -11.3 ps, 13 endpoints (TT -0.5 ps, 1 endpoint; SS passes), sign-off after the repair stage (run 11); -16.4 ps on the SPEF of the routed block before repair (run 12) | runs 11 and 12 |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload run |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make function` |
| coverage | 90% of lines and branches | 100% of lines, 378 of 379 branches | `make function` |
| lane count | 3 to 5, nearest 50,000 logic cells | 3 (52,028 logic cells) | run 01 |
| utilization at RTL freeze | 52% | 51.6% (7,854 um2 of cells and 9,831 um2 of macros in 34,264 um2) | run 06 floorplan |
| outline | about 1.6:1 | 233.28 x 146.88 um, 1.59:1, fixed at RTL freeze | run 06 |
| SLVT share | <= 28% of cells | 13.8% of 67,797 cells | `make measure`, run 11 final database |
| static IR drop per rail | <= 3% | 1.63% VDD, 1.42% VSS | sign-off, run 11 |
| read-port paths, setup | reported at SS and FF | 297.6 ps SS, 533.0 ps FF, final database with its SPEF | `make measure`, run 11 |
| read-port paths, hold | reported at SS and FF | 68.7 ps SS, 30.9 ps FF, final database with its SPEF | `make measure`, run 11 |
| register file in one region abutting the lanes | placed design | held: 5,708 standard cells, none outside the region, both lane regions abut it (final database) | scripts/check_floorplan.tcl, `make measure`, run 11 |
| global route overflow | 0 | 1 edge after the global-route stage's hold repair (run 12; 66 in run 10); the repair stage's own global route of run 11 ended congested, its count was not reported | runs 11 and 12 |
| port register clock skew | within 44.45 ps of the mean | 60.3 ps at SS and 49.6 ps at TT, 1 of 538 port registers over (g_lane[1] output register, late); FF and clock slew pass | sign-off, run 11 |
| scan chains | 7 equal clk chains, 1 hclk chain | flushed on the run 11 final netlist (1,433 to 1,434 flops on clk, 97 on hclk), and on run 12's global-route netlist with the chains stitched by clock group | `make scan-shift`, runs 11 and 12 |
| control outputs after reset | never unknown | known on RTL, the run 11 final netlist and run 12's global-route netlist | `make xcheck`, runs 11 and 12 |
| detailed routing | no violations | none after 9 rounds (38 min, fourteen threads) (run 12); 1 M3 spacing marker after the repair stage's full route (31 rounds, 121 min) (run 11) | runs 11 and 12 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF FAIL, 14 checks pass; slack, clocks and electrical are open; placement, lvs and drc fail on tap cells that the global-route stage let move, and routing on one marker; gatesim, equiv, rtl, structure, crossings, constrained, power and ir pass every item of their own and were reported FAIL only for pending rows that this run made stale (removed since); every miss is in signoff/pending | run 11 |
| power on the workload at TT | figure | 83.6 mW, an estimate, since it rests on the SRAM models | sign-off, run 11 |

The block is not signed off. The run records in runs/ say what each run checked. What is still open is listed under Open items and in signoff/pending.

## RTL freeze

The RTL is frozen at commit cc19165. Its synthesized netlist has 7,854 um2 of standard cells and the nine SRAMs take 9,831 um2, so at 52% utilization and about 1.6:1 the core is 233.28 x 146.88 um (51.6%, 1.59:1). The outline is fixed in flow/flow.mk, and later netlists do not move it.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `build/` holds every result and is not committed. views/ holds the LEF, the Liberty views and the chain pin order of run 11's final database, written by `make views`; sign-off compares them with a rebuild. doc/integration.rst gives the integration notes.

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

- Run 11 (runs/11_repair_stage.rst) took run 10's routed block through the repair stage, fill, views and sign-off. The stage's setup repair reached +15.6 ps on the old routes, but its full detailed route of every net undid it, and sign-off reads -68.1 ps of setup at SS (13 endpoints) and -11.3 ps of hold at FF. Routing only the changed nets stalled at 4,039 markers, so the stage routes the whole block again (121 minutes), and its repair margin of 10 ps does not cover what a new route changes. The next repair stage needs either a working incremental route or a margin derived from two routes of one netlist.
- The global-route hold stage freed the tap cells, which the floorplan locks, together with its own locked cells, and a later legalization moved some of them. Placement (13,235 cells on a well without a tap), LVS (169 n-wells) and DRC (2 latch-up markers) fail on that alone in run 11. Both stages that lock cells now free only their own (run 12 keeps all 6,830 taps locked), which no sign-off run has read yet.
- 42 pins break the 0.32 ns slew limit at SS (worst 0.435 ns), on routes that the repair stage did not see.
- Port skew is 60.3 ps at SS against 44.45 ps, on one of 538 port registers (run 11; 78.3 ps and 28 registers in run 09). The repair stage balanced the port registers on the old routes.
- Run 12 (runs/12_scan_order.rst) stitches the clk scan chains again by clock group after the gate cloning. At the global-route stage it needed 21 hold buffers where run 10 needed 1,012, the tree stage 3,361 where run 10 needed 5,337, and it ended at +50.4 ps of setup with one edge of overflow and 3,184 fewer cells. Its global-route netlist passes the scan shift simulation and the four-state check, and its detailed route ended without markers after nine rounds at +27.7 ps of setup at SS (TNS 0) and -16.4 ps of hold at FF on the SPEF, with a global-route-to-SPEF gap of 22.7 ps. Its repair stage and sign-off have not been run.
- The rest of the hold buffers serve flop-to-flop paths across the tree's early branches: the register clocks spread by 49 ps at FF (5th to 95th percentile), and the east half of the core is 30 ps later than the west.
- The gap between the global-route estimate and the SPEF was 64 ps in run 10 and 22.7 ps in run 12, against an aim of about 20 ps.
- drc runs on 77 of the die's 384 windows, its own sample, so the rest of the die has not been checked by the deck.
- Two mutants survive. One moves an ERROR response one hclk earlier when `rst_n` comes in the first two cycles of the first compute access after `hresetn`. The interface allows both outcomes, so no run can tell them apart. The other removes the reset of the input ring address and is equivalent. After `rst_n` every beat is discarded until a slot start with CTRL.RUN set, so every sample buffer word that the lanes read after a reset was written after it. The address is used only as the sample buffers' write address and, through the RB tag, as the base of the lanes' read addresses, so another start value moves every write and every read by the same amount modulo 256, while the register file halves, the throttle and the sequencer's queue are reset and count RBs. This rests on the discard rule of the interface's Sample stream section. The reset test checks it with a reset inside an RB with the ring near word 210, followed by two whole symbols against the model, and the port traces of the mutant and the RTL were identical in every bench run. A four-state simulation would show the unreset address as unknown, which the mutant check, being two-state, does not see.
