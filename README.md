# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 52,000 logic cells (64,000 cells with scan, clock tree and repair).

![routed ulc_slice](doc/images/ulc_slice_routed_run08.png)

The routed and filled block of run 08 (runs/08_routed_block.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | -109.0 ps, 61 endpoints, 1.589 ns in all, sign-off on the routed block before repair; -28.0 ps after global route and setup repair | run 08 |
| compute clock at SS, setup after placement | 889 ps, within 45 ps | +6.5 ps, TNS 0, ideal clocks | run 06 |
| compute clock at SS, setup after the tree | 889 ps | +0.3 ps, TNS 0, placement parasitics | run 06 |
| hold at FF | >= 0 | -32.0 ps, 329 endpoints, sign-off on the routed block before repair | run 08 |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload run |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make function` |
| coverage | 90% of lines and branches | 100% of lines, 378 of 379 branches | `make function` |
| lane count | 3 to 5, nearest 50,000 logic cells | 3 (52,028 logic cells) | run 01 |
| utilization at RTL freeze | 52% | 51.6% (7,854 um2 of cells and 9,831 um2 of macros in 34,264 um2) | run 06 floorplan |
| outline | about 1.6:1 | 233.28 x 146.88 um, 1.59:1, fixed at RTL freeze | run 06 |
| SLVT share | <= 28% of cells | 12.4% (7,866 of 63,672 cells) | `make measure`, run 08 final database |
| static IR drop per rail | <= 3% | 4.51% VDD, 4.52% VSS, sign-off on the filled block | run 08 |
| read-port paths, setup | reported at SS and FF | 308.5 ps SS, 551.0 ps FF, final database with its SPEF | `make measure`, run 08 |
| read-port paths, hold | reported at SS and FF | 60.4 ps SS, 16.7 ps FF, final database with its SPEF | `make measure`, run 08 |
| register file in one region abutting the lanes | placed design | held (66 of 66 floorplan items) | scripts/check_floorplan.tcl, run 08 placement |
| global route overflow | 0 | 31 edges after 10 rounds | run 08 |
| port register clock skew | near the mean arrival | 43.8 to 69.7 ps spread within an interface at SS, final database with its SPEF; sign-off's port skew fails (70.6 ps against 44.45 ps) | `make measure`, run 08 |
| scan chains | 7 equal clk chains, 1 hclk chain | 1,433 to 1,434 flops on clk, 97 on hclk, flushed | `make scan-shift`, run 08 final netlist |
| control outputs after reset | never unknown | known on RTL and the run 08 final netlist | `make xcheck` |
| detailed routing | no violations | 2 M4 spacing markers at sample buffer pins after 30 rounds (1 h 13 min) | run 08 |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, ir, slack, clocks and electrical fail, 23 checks pass (lvs, drc on its sampled windows, equiv, gatesim, power and the rest); every miss is in signoff/pending, and the run with those rows ends SIGNOFF OPEN | run 08 |

The block is not signed off. The run records in runs/ say what each run checked. What is still open is listed under Open items and in signoff/pending.

## RTL freeze

The RTL is frozen at commit cc19165. Its synthesized netlist has 7,854 um2 of standard cells and the nine SRAMs take 9,831 um2, so at 52% utilization and about 1.6:1 the core is 233.28 x 146.88 um (51.6%, 1.59:1). The outline is fixed in flow/flow.mk, and later netlists do not move it.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `build/` holds every result and is not committed.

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
| `make views` | hand-off views: LEF, netlist, SPEF and Liberty per corner, SDC per mode |
| `make signoff` | everything to GDS, the whole sign-off run, the views and the own checks of the final netlist |

The test command is `bash .ci/run`. It runs the function checks (lock, design, bench, coverage and mutants), the flow through placement, the early sign-off run on the placed database, the floorplan check, and the scan shift and reset checks of the placed netlist, and prints a closing line of passed and failed steps.

## Open items

- Sign-off of run 08 (runs/08_routed_block.rst) fails routing, ir, slack, clocks and electrical; each has a row in signoff/pending. Setup misses by 109.0 ps at SS (61 endpoints), hold by up to 32.0 ps at FF (329 endpoints), 423 pins break the 0.32 ns slew limit, port skew reaches 70.6 ps at SS against 44.45 ps, clock slew 111.2 ps at TT against 60 ps, and the static drop is 4.5% on each rail against 3%.
- The repair stage on the routed block (flow/eco.tcl) stops with RSZ-0074, a changed net without a global route, in all four versions tried in run 08. `make signoff` from a clean checkout therefore stops at the repair stage; run 08 filled and streamed out the routed database with `ULC_FINAL_SOURCE=5_route`. The repair must time changed nets without the global router, for example by inserting and sizing by script on the SPEF, or by global routing from the routed database's own guides in a form that repair_timing accepts.
- The stage report (flow/report.tcl) times routed databases with in-session extraction, which read +109.6 ps where sign-off and the SPEF read back read -109.0 ps; it is to read the SPEF instead.
- The detailed router leaves two M4 spacing markers at the pins of g_sbuf[1] and g_sbuf[3] (lane_samples[0] and [96]). The repair stage reroutes the nets of the router's markers once it runs.
- The static drop of 4.5% has not been analysed; its worst points lie in the west sample buffer column.
- drc ran on 77 of the die's 384 windows, its own sample; the rest of the die has not been checked by the deck.
- Hold repair with global route parasitics did not finish its first pass in 20 minutes (run 06), so the global route stage repairs setup only.
- Two mutants survive. One moves an ERROR response one hclk earlier when `rst_n` comes in the first two cycles of the first compute access after `hresetn`. The interface allows both outcomes, so no run can tell them apart. The other removes the reset of the input ring address and is equivalent. After `rst_n` every beat is discarded until a slot start with CTRL.RUN set, so every sample buffer word that the lanes read after a reset was written after it. The address is used only as the sample buffers' write address and, through the RB tag, as the base of the lanes' read addresses, so another start value moves every write and every read by the same amount modulo 256, while the register file halves, the throttle and the sequencer's queue are reset and count RBs. This rests on the discard rule of the interface's Sample stream section. The reset test checks it with a reset inside an RB with the ring near word 210, followed by two whole symbols against the model, and the port traces of the mutant and the RTL were identical in every bench run. A four-state simulation would show the unreset address as unknown, which the mutant check, being two-state, does not see.
- The power grid has M5 and M6 straps every 2.7 um and M7 every 5.4 um, denser than planned, because straps every 10.8 um gave an 18.7% drop estimate in the lane regions. They take about a quarter of the M6 tracks.
