# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 52,000 logic cells (64,000 cells with scan, clock tree and repair).

![placed ulc_slice](doc/images/ulc_slice_placed.png)

The placed block of run 04 (runs/04_placement_lane_wait.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | -15.5 ps, TNS -105.6 ps, after global route and setup repair | run 06 |
| compute clock at SS, setup after placement | 889 ps, within 45 ps | +6.5 ps, TNS 0, ideal clocks | run 06 |
| compute clock at SS, setup after the tree | 889 ps | +0.3 ps, TNS 0, placement parasitics | run 06 |
| hold at FF | >= 0 | +1.8 ps after the tree; -54.6 ps at global route, on scan inputs of the register file | run 06 |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload run |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `make function` |
| coverage | 90% of lines and branches | 100% of lines, 378 of 379 branches | `make function` |
| lane count | 3 to 5, nearest 50,000 logic cells | 3 (52,028 logic cells) | run 01 |
| utilization at RTL freeze | 52% | 51.6% (7,854 um2 of cells and 9,831 um2 of macros in 34,264 um2) | run 06 floorplan |
| outline | about 1.6:1 | 233.28 x 146.88 um, 1.59:1, fixed at RTL freeze | run 06 |
| SLVT share | <= 28% of cells | 12.2% | run 06, global route |
| static IR drop per rail | <= 3% | 2.8% VDD, 2.8% VSS, the flow's estimate at global route | run 06 |
| read-port paths, setup | reported at SS and FF | 221.9 ps SS, 488.1 ps FF, global route | run 06 |
| read-port paths, hold | reported at SS and FF | 76.4 ps SS, 30.8 ps FF, global route | run 06 |
| register file in one region abutting the lanes | placed design | held (66 of 66 floorplan items) | scripts/check_floorplan.tcl, run 06 |
| global route overflow | 0 | 126 edges after 10 rounds | run 06 |
| port register clock skew | near the mean arrival | 18 to 65 ps spread within an interface at SS, placement estimate on the global route database | `make measure`, run 06 |
| scan chains | 7 equal clk chains, 1 hclk chain | 1,433 to 1,434 flops on clk, 97 on hclk, flushed | `make scan-shift`, placed netlist |
| control outputs after reset | never unknown | known on RTL and placed netlist | `make xcheck` |
| detailed routing | no violations | 10 after 47 rounds, still running when recorded | run 07 |
| DRC, LVS, sign-off | SIGNOFF PASS | not reached yet | |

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

- No whole sign-off run has been made. The detailed router, run again from the global route database of run 06 (run 07), was still clearing its last markers when this was recorded (10 after 47 rounds, about five and a half hours), so fill, GDS, the routed-block repair stage and the sign-off command have not run on a routed block. Sign-off probes on a filled, unrouted copy passed rtl, equiv, structure, crossings, placement, grid and macros (run 07) and gatesim and size (run 06).
- The router's last markers all lie in the north band, at the two ends of the north lane region where it widens over the MAP and WB0 columns. That band holds two of the three lanes, the chain and the psum_out flops in 23 um between the macro tops and the port band. The next floorplan must give it more room or take load out of it. Until then a bounded round count (`-droute_end_iter`) would give a routed database with a few markers for fill, GDS and the whole run. Moving the macro band 16 rows south broke up the register file placement in a probe (run 07).
- The database that run 07 routes was placed before the chain pins were drawn one track wide, so a GDS from it would still break M5.W.3 at the 396 chain pins. Every later floorplan draws them 24 nm wide.
- Hold at global route misses by up to 54.6 ps at FF, on scan inputs between register file flops whose gated clocks come out further apart than the placement estimate of the tree showed. It is to be repaired on the routed database.
- Global routing leaves 126 edges over capacity after 10 rounds, at the same places as the router's last markers.
- Hold repair with global route parasitics did not finish its first pass in 20 minutes, so the global route stage repairs setup only.
- Two mutants survive: one moves an ERROR response one hclk earlier when `rst_n` comes in the first two cycles of the first compute access after `hresetn` (the interface allows both outcomes, so no run can tell them apart), and one removes the reset of the input ring address, which the prover did not settle and which no run has shown to change an output.
- The static IR figures are the flow's own estimate with default activity. Sign-off's figure needs the routed block and the workload's activity.
- The power grid has M5 and M6 straps every 2.7 um and M7 every 5.4 um, denser than planned, because straps every 10.8 um gave an 18.7% drop estimate in the lane regions. They take about a quarter of the M6 tracks.
- The hand-off views have been written only from the placed database; the SPEF views need the routed one.
- The routed-block repair stage (flow/eco.tcl) has not run yet.
