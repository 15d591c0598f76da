# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 52,000 logic cells (64,829 cells with scan, clock tree and repair in release 1.0).

![routed ulc_slice](doc/images/ulc_slice_routed_run17.png)

The routed and filled block of release 1.0 (run 17, runs/17_release.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

Every measured figure below comes from run 17, `make signoff` from a clean checkout of commit 30453c0 with an empty build/ (runs/17_release.rst), and from the reports of its stages.

| target | required | measured in run 17 | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | +4.4 ps, TNS 0 | sign-off |
| compute clock at SS, setup after placement | 889 ps, within 45 ps | -18.3 ps, TNS -250.8 ps, ideal clocks, placement parasitics | placement stage report |
| compute clock at SS, setup after the tree | 889 ps | +0.2 ps, TNS 0, propagated clocks, placement parasitics | tree stage report |
| hold at FF, TT and SS | >= 0 | +6.0 ps at FF, +12.9 ps at TT, +14.7 ps at SS, both modes | sign-off |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload in sign-off |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run of sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of lines, 378 of 379 branches | sign-off |
| lane count | 3 to 5, nearest 50,000 logic cells | 3, with 52,959 logic cells (57,115 cells with buffers and ties) | synthesized netlist; the count was chosen from the trial synthesis of run 01 |
| utilization at RTL freeze | 52% | 51.6% (7,854 um2 of cells and 9,831 um2 of macros in 34,264 um2) | floorplan stage |
| outline | about 1.6:1 | 233.28 x 146.88 um core, 1.59:1, in a 237.6 x 151.2 um die, fixed at RTL freeze | floorplan stage, sign-off |
| SLVT share | <= 28% of cells | 13.2% of 64,829 cells | `make measure` |
| static IR drop per rail | <= 3% | 1.62% VDD, 1.40% VSS | sign-off |
| read-port paths, setup | reported at SS and FF | 306.4 ps SS, 545.6 ps FF, final database with its SPEF | `make measure` |
| read-port paths, hold | reported at SS and FF | 66.1 ps SS, 22.5 ps FF, final database with its SPEF | `make measure` |
| register file in one region abutting the lanes | placed design | held: 5,708 standard cells, none outside the region, both lane regions abut it (final database) | `make measure` |
| slew | <= 0.32 ns | 0.280 ns at SS, no pin over | sign-off |
| port register clock skew | within 44.45 ps of the mean | 22.1 ps at SS, 18.2 ps at TT, 17.9 ps at FF; clock slew 46.6 ps at TT | sign-off |
| global route overflow | 0 | 2 edges after the global-route stage's setup repair and 1 after its hold repair; 7 in the repair stage's own global route; the detailed router cleared all of them | global-route and repair stage logs |
| scan chains | 7 equal clk chains, 1 hclk chain | flushed on the final netlist (1,433 to 1,434 flops on clk, 97 on hclk) | `make scan-shift` |
| control outputs after reset | never unknown | known on RTL and on the final netlist | `make xcheck` |
| detailed routing | no violations | none | sign-off |
| abstract against the routed block | within 5 ps | size, origin, 611 pins and every routed shape match; arcs within 2.2 ps at SS and 1.8 ps at FF | `make check-abstract` |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna, levels, faults); the same under the release bars | `make signoff`, then `signoff run --release` on its build |
| power on the workload at TT | figure | 83.3 mW, an estimate, since it rests on the SRAM models | sign-off |

## Release 1.0

Release 1.0 is the design and flow of commit 30453c0, which run 17 built from a clean checkout. The block is signed off: `make signoff` gave SIGNOFF PASS and the project's own checks passed on its final database (the abstract check, the measured results, the scan shift and four-state checks, each with its planted cases), and `signoff run signoff/ulc_slice.toml --release` on the same build gave SIGNOFF PASS under the release bars, with all 16 figures of runs/signoff.csv found again. Every database of run 17 is identical byte for byte to run 16's at the same stage, and the committed views in views/ equal the ones it built. The commits after 30453c0 up to 1dec687 change only documents, run records and the reason given for the open row of signoff/pending, and the later ones carry the work on release 1.1. What is still open is listed under Open items and in signoff/pending.

## Release 1.1, in progress

Release 1.1 is to keep everything that release 1.0 holds and recover what its clock tree costs, with the RTL and the testbench unchanged. The main branch carries its flow from commit feaa0c8 on, while views/ still holds release 1.0's views, so `make signoff` on the main branch fails sign-off's rebuilt check until 1.1's views are committed. Release 1.0 builds from commit 30453c0.

| target of 1.1 | required | 1.0 (run 17) | run 20 |
|---|---|---|---|
| `clk` arrival at FF, 5th to 95th percentile | <= 25 ps | 39.7 ps | 33.3 ps, not met |
| east and west half means at FF | within 10 ps | 16.2 ps | 9.2 ps |
| whole `clk` range at SS | reported | 119.3 ps | 116.5 ps |
| hold cells on the final database | <= 2,127 | 4,254 (310.1 um2) | 1,958 (199.8 um2) |
| setup at SS | >= +15 ps, never below +4.4 ps | +4.4 ps | +7.7 ps, not met |
| hold at FF, TT and SS, both modes | >= 0 | +6.0, +12.9, +14.7 ps | +5.1, +7.5, +5.9 ps |
| cells and standard-cell area | below 1.0 | 64,829 and 9,493.68 um2 | 61,946 and 9,303.22 um2 |
| logic power at TT (`power_mw` less `macro_power_mw`) | below 17.64 mW | 17.64 mW | 15.29 mW |
| `clock_power_mw` | below 6.68 mW | 6.68 mW (38.5% of the logic) | 4.43 mW (29.5%) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL: slew over 0.32 ns on 12 pins (0.358 ns), views not rebuilt, record |

Run 20 (runs/20_clusters.rst) is `make signoff` at commit b7ff03d on run 17's placement. Its tree uses sink clusters of up to 12 within 25 um and no dummy loads, hold is repaired on the global routes with the kit's hold buffers, and its figures are sign-off's and `make clock-report`'s on its final database. Its repair stage still routed every signal net again, for four nets inside its slew margin, and on the new wires 12 pins went over the slew limit.

The arrival figures come from `make clock-report`, which counts from the `clk` port with its driving cell and the SDC's derates. runs/19_clock_tree.rst gives the diagnosis of 1.0's tree and the tries at the tree stage.

## RTL freeze

The RTL is frozen at commit cc19165. Its synthesized netlist has 7,854 um2 of standard cells and the nine SRAMs take 9,831 um2, so at 52% utilization and about 1.6:1 the core is 233.28 x 146.88 um (51.6%, 1.59:1). The outline is fixed in flow/flow.mk, and later netlists do not move it.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `build/` holds every result and is not committed. views/ holds the LEF, the Liberty views and the chain pin order of release 1.0's final database, written by `make views` (the early Liberty views were written later by the same target from the same database); sign-off compares them with a rebuild. doc/integration.rst gives the integration notes.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make function` | the same with coverage and mutants |
| `make synth floorplan scan pdn place` | synthesis, then the project's own OpenROAD stages, one database each under build/ulc_slice |
| `make cts global-route route eco vt-swap final gds` | clock tree, global and detailed routing, the repair stage on the routed block, Vt swaps on its SPEF, fill and stream-out, each with its stage report |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make scan-shift xcheck` | scan shift through every chain, and the four-state reset check (RTL and netlist) |
| `make measure` | the measured results that sign-off does not give, from a database |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF per corner, a late and an early Liberty view per corner, SDC per mode, chain pin order |
| `make clock-report clock-report-cases` | register clock arrival per corner, half and unit, hold cells by stage, clock network cells and the power split at TT, from a database with its SPEF, and the planted case that it must reject |
| `make check-abstract check-abstract-cases` | the LEF and Liberty views against the routed block, and the planted cases that it must reject |
| `make signoff` | everything to GDS, the views, the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv) and the own checks of the final database and netlist |
| `signoff run signoff/ulc_slice.toml --release --out build/signoff/release` | the release bars on the build that `make signoff` finished |

The test command is `bash .ci/run`. It runs the function checks (lock, design, bench, coverage and mutants), the flow through placement, the early sign-off run on the placed database, the floorplan check, and the scan shift and reset checks of the placed netlist, and prints a closing line of passed and failed steps.

## Open items

- The repair stage routes every signal net again after its repair, because routing only the changed nets stopped four times in a row with DRT-1231 on pins of unchanged flops (run 13), and an incremental global route had not ended after 13 minutes (run 09). In a fourth try (run 18) pin access was analysed again on the repaired block before routing, which gave every pin an access point, and the router still stopped in its first round on the same flop pin as in run 13. Retried without a limit, with every net of the reported cell routed again after each stop, it stopped six times on scan pins of other unchanged flops in 65 minutes, with more markers each time. This item stays in signoff/pending as repair-stage. The new route moved single setup paths by up to 40 ps (run 14), which the Vt swap stage takes back, so the setup margin at sign-off is 4.4 ps.
- The hold buffers serve flop-to-flop paths across the tree's early branches. On release 1.0's final database the register clocks spread by 39.7 ps at FF (5th to 95th percentile) and the east half of the core is 16.2 ps later than the west (`make clock-report`, run 17). The spread grows below the tree's second level, where branch buffers stand off their ideal points beside the SRAMs, and a leaf's arrival moves by 6.3 to 21.0 ps from the global routes to the final SPEF, so balancing on the global routes cannot hold better than about 15 ps. Sizing and delay buffers were tried (run 19), and the target of 25 ps is not yet met.
- Release 1.1 is in progress. Run 19 stopped in the Vt swap stage with DRT-1231 on a pin of an unchanged flop, after the repair stage had rebalanced the port registers and routed the block again (runs/19_clock_tree.rst). Run 20 failed sign-off on slew after the same full new route (runs/20_clusters.rst). Its clock spread (33.3 ps) and setup margin (+7.7 ps) miss their targets.
- The gap between the global-route estimate and the SPEF was 64 ps in run 10 and 22.7 ps in run 12, against an aim of about 20 ps.
- drc runs on 77 of the die's 384 windows, its own sample, so the rest of the die has not been checked by the deck.
- Two mutants survive. One moves an ERROR response one hclk earlier when `rst_n` comes in the first two cycles of the first compute access after `hresetn`. The interface specification allows both outcomes, since its AHB-Lite section and the row on `rst_n` and a pending compute access in its section Requests that meet give the ERROR response for such an access without a number of wait states before it, so no run can tell them apart. The other removes the reset of the input ring address and is equivalent. After `rst_n` every beat is discarded until a slot start with CTRL.RUN set, so every sample buffer word that the lanes read after a reset was written after it. The address is used only as the sample buffers' write address and, through the RB tag, as the base of the lanes' read addresses, so another start value moves every write and every read by the same amount modulo 256, while the register file halves, the throttle and the sequencer's queue are reset and count RBs. This rests on the discard rule of the interface's Sample stream section. The reset test checks it with a reset inside an RB with the ring near word 210, followed by two whole symbols against the model, and the port traces of the mutant and the RTL were identical in every bench run. A four-state simulation would show the unreset address as unknown, which the mutant check, being two-state, does not see.
