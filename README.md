# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 52,000 logic cells.

![placed ulc_slice](doc/images/ulc_slice_placed.png)

The placed block of run 04 (runs/04_placement_lane_wait.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

| target | required | measured | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | +1.4 ps after placement, ideal clocks | run 04, commit a643982 |
| hold at FF | >= 0 | -10.0 ps after placement, before hold repair | run 04 |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload run, commit 725e07b |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run |
| first result after an RB, idle lanes | <= 72 cycles | 62 cycles | bench latency run |
| lane count | 3 to 5, nearest 50,000 logic cells | 3 (52,028 logic cells) | run 01 |
| utilization | 52% | 51.5% | run 04 floorplan |
| outline | about 1.6:1 | 233.3 x 146.9 um, 1.59:1 | run 04 floorplan |
| SLVT share | <= 28% of cells | 13.2% | run 04 |
| static IR drop per rail | <= 3% | 2.8% VDD, 2.9% VSS, estimate at placement | run 04, flow's own analysis |
| read-port paths, setup | reported at SS and FF | 157.3 ps SS, 454.1 ps FF | run 04, ideal clocks |
| read-port paths, hold | reported at SS and FF | 55.6 ps SS, 23.9 ps FF | run 04, ideal clocks |
| register file in one region abutting the lanes | placed design | held, with 8 stitched scan chains (66 of 66 items) | scripts/check_floorplan.tcl on run 04 |
| port skew, clock tree, routing, DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |

The block is not signed off. What is still open is listed under Open items and in signoff/pending.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | the same with mutants |
| `make synth floorplan scan pdn place` | synthesis, then the project's own OpenROAD stages, one database each under build/ulc_slice |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make signoff` | the whole sign-off run |

The test command is `bash .ci/run`. It runs the function checks (lock, design and bench), the flow through global placement, the early sign-off run on the placed database and the floorplan check, and prints a closing line of passed and failed steps.

## Open items

- The flow stops at detailed placement, with the scan chains stitched. The clock tree, routing, GDS and the hand-off views are not built yet, so no whole sign-off run has been made.
- Bench run `+test=realign +seed=4` fails: it delays one symbol by 200 cycles at the carrier rate, which also delays the next symbol beyond the start-delay margin, so its expectation for the next symbol is wrong for the specification. It stays in as a listed miss (signoff/pending) until the run is corrected.
- Mutants and coverage join CI once every bench run passes.
- The static IR drop at placement (2.8% and 2.9%) is the flow's own estimate, close to the 3% limit; sign-off's figure needs the routed block.
- The hold misses at FF are on SRAM inputs and wait for hold repair after the clock tree.
- The power grid has M5 and M6 straps every 2.7 um and M7 every 5.4 um, denser than planned, because straps every 10.8 um gave an 18.7% drop estimate in the lane regions. They take about a quarter of the M6 tracks, which the buses crossing the macro band also need; this is to be judged at global route. The feed-point list that the power grid stage writes is not yet in the sign-off configuration.
- Own scripts still to write: the scan shift simulation through every chain, the four-state check of control outputs after reset, and the chain-port pin order check.
