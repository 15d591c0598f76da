# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 52,000 logic cells (61,853 cells with scan, clock tree and repair in release 1.1, and 61,994 in release 1.2).

![routed ulc_slice](doc/images/ulc_slice_routed_run23.png)

The routed and filled block of release 1.1 (run 23, runs/23_release.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

Every measured figure below comes from run 23, `make signoff` from a clean checkout of commit aa84d79 with an empty build/ (runs/23_release.rst), and from the reports of its stages. They are release 1.1's. Release 1.2 changes the block by an ECO, and its figures stand beside release 1.1's in section Release 1.2.

| target | required | measured in run 23 | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | +19.4 ps, TNS 0 | sign-off |
| compute clock at SS, setup after placement | 889 ps, within 45 ps | -18.3 ps, TNS -250.8 ps, ideal clocks, placement parasitics | placement stage report |
| compute clock at SS, setup after the tree | 889 ps | -3.5 ps, TNS -3.5 ps, propagated clocks, placement parasitics; hold is repaired on the global routes | tree stage report |
| hold at FF, TT and SS | >= 0 | +8.2 ps at FF, +19.4 ps at TT, +30.3 ps at SS, both modes | sign-off |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload in sign-off |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run of sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of lines, 378 of 379 branches | sign-off |
| lane count | 3 to 5, nearest 50,000 logic cells | 3, with 52,959 logic cells (57,115 cells with buffers and ties) | synthesized netlist; the count was chosen from the trial synthesis of run 01 |
| utilization at RTL freeze | 52% | 51.6% (7,854 um2 of cells and 9,831 um2 of macros in 34,264 um2) | floorplan stage |
| outline | about 1.6:1 | 233.28 x 146.88 um core, 1.59:1, in a 237.6 x 151.2 um die, fixed at RTL freeze | floorplan stage, sign-off |
| SLVT share | <= 28% of cells | 14.3% of 61,853 cells | `make measure` |
| static IR drop per rail | <= 3% | 1.32% VDD, 1.36% VSS | sign-off |
| read-port paths, setup | reported at SS and FF | 310.1 ps SS, 550.7 ps FF, final database with its SPEF | `make measure` |
| read-port paths, hold | reported at SS and FF | 67.9 ps SS, 28.7 ps FF, final database with its SPEF | `make measure` |
| register file in one region abutting the lanes | placed design | held: 5,709 standard cells, none outside the region, both lane regions abut it (final database) | `make measure` |
| slew | <= 0.32 ns | 0.275 ns at SS, no pin over | sign-off |
| port register clock skew | within 44.45 ps of the mean | 28.1 ps at SS, 23.6 ps at TT, 21.9 ps at FF; clock slew 50.7 ps at TT | sign-off |
| global route overflow | 0 | 4 edges after the global-route stage's first route and 1 after its route for the hold repair; the detailed router cleared all of them | global-route stage logs |
| scan chains | 7 equal clk chains, 1 hclk chain | flushed on the final netlist (1,433 to 1,434 flops on clk, 97 on hclk) | `make scan-shift` |
| control outputs after reset | never unknown | known on RTL and on the final netlist | `make xcheck` |
| detailed routing | no violations | none | sign-off |
| abstract against the routed block | within 5 ps | size, origin, 611 pins and every routed shape match; arcs within 1.7 ps at SS and 1.6 ps at FF, early arcs within 1.9 and 1.8 ps | `make check-abstract` |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed and the record written; under the release bars 30 passed, 4 not applicable (frozen, antenna, levels, faults) | `make signoff`, then `signoff run --release` on its build |
| power on the workload at TT | figure | 80.9 mW, an estimate, since it rests on the SRAM models | sign-off |

## Release 1.1

Release 1.1 is the design and flow of commit aa84d79, which run 23 built from a clean checkout (runs/23_release.rst). It keeps the RTL, the testbench and every target of release 1.0 and recovers what 1.0's clock tree cost: a tree of sink clusters without dummy loads, hold repaired on the global routes with the kit's hold buffers, a repair stage that keeps the routed wires when the block needs nothing, and Vt swaps that change no wire. The block is signed off: `make signoff` gave SIGNOFF PASS and wrote its figures to runs/signoff.csv, the project's own checks passed on its final database (the abstract check with early arcs, the measured results, the clock report, the scan shift and four-state checks, each with its planted cases), and `signoff run signoff/ulc_slice.toml --release` on the same build gave SIGNOFF PASS under the release bars, its record check finding every figure of runs/signoff.csv again (16 items). Every database of run 23 equals run 22's byte for byte. The views in views/ are those of run 22's final database, and run 23 rebuilt them byte for byte. The commits after aa84d79 add the ECO of release 1.2 (eco/, signoff/ulc_slice_saturated.toml, its make rules, a CI step and a design description option of scripts/xcheck.sh) and change no file that builds release 1.1's databases.

| target of 1.1 | required | 1.0 (run 17) | 1.1 (run 23) |
|---|---|---|---|
| `clk` arrival at FF, 5th to 95th percentile | <= 25 ps | 39.7 ps | 33.8 ps, not met (signoff/pending) |
| east and west half means at FF | within 10 ps | 16.2 ps | 8.6 ps |
| whole `clk` range at SS | reported | 119.3 ps | 111.3 ps |
| hold cells on the final database | <= 2,127 | 4,254 (310.1 um2) | 1,872 (191.0 um2) |
| setup at SS | >= +15 ps, never below +4.4 ps | +4.4 ps | +19.4 ps |
| hold at FF, TT and SS, both modes | >= 0 | +6.0, +12.9, +14.7 ps | +8.2, +19.4, +30.3 ps |
| cells and standard-cell area | below 1.0 | 64,829 and 9,493.68 um2 | 61,853 and 9,293.00 um2 |
| logic power at TT (`power_mw` less `macro_power_mw`) | below 17.64 mW | 17.64 mW | 15.30 mW |
| `clock_power_mw` | below 6.68 mW | 6.68 mW (38.5% of the logic) | 4.42 mW (29.5%) |
| hold cells' power at TT | figure | 0.171 mW (1.0%) | 0.073 mW (0.5%) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, and under the release bars |

The arrival and power-share figures come from `make clock-report`, which counts from the `clk` port with its driving cell and the SDC's derates, on sign-off's SPEF and workload activity. The clock spread is the one target of 1.1 that is not met. Sizing, delay buffers by tree depth and sink clusters were tried (runs 19 and 20), and the best figure is 33.3 ps (run 20). A leaf's arrival moves by 6.3 to 21.0 ps between the global routes and the final SPEF, which limits what any balancing before routing can hold. runs/19_clock_tree.rst gives the diagnosis of 1.0's tree.

## Release 1.2

Release 1.2 adds `ERRORS.SATURATED` and `IRQ_ENABLE` bit 4 (doc/interface.rst) as an ECO on release 1.1's final database, the way a change to a hardened block is made. The RTL, testbench, constraints and flow scripts of release 1.1 are unchanged, so `make` still builds release 1.1's databases byte for byte under build/ulc_slice. The ECO's stages, make rules and RTL, model and testbench patches stand in eco/, its plan in doc/eco.rst, and its sign-off configuration, with the locked limits, a [frozen] table against release 1.1's final database and its own goal, in signoff/ulc_slice_saturated.toml. Its views stand in views/saturated/.

Release 1.2 is commit 8ff865a, built by run 26 (runs/26_release.rst) from a clean checkout with an empty build/. `make signoff` rebuilt release 1.1, whose databases equal run 23's byte for byte and which gave SIGNOFF PASS again, then made the ECO in 37 minutes and signed it off, and the project's own checks passed on both final databases. `signoff run signoff/ulc_slice_saturated.toml --release` on the same build gave SIGNOFF PASS under the release bars (31 checks passed, antenna, levels and faults not applicable), its record check finding every figure of the ECO's rows in runs/signoff.csv again (16 items). Release 1.2 is signed off. The commits after 8ff865a add the ECO's picture rule and change documents and run records only.

| figure | target of 1.2 | 1.1 (run 23) | 1.2 (run 26) |
|---|---|---|---|
| sign-off of the ECO configuration | SIGNOFF PASS, both modes at SS, TT and FF, with equiv, frozen, mutants and coverage | SIGNOFF PASS (signoff/ulc_slice.toml) | SIGNOFF PASS, 30 checks passed, and under the release bars |
| setup at SS | >= +15 ps | +19.4 ps | +19.8 ps |
| hold at FF, TT and SS, both modes | >= 0 | +8.2, +19.4, +30.3 ps | +7.7, +18.7, +30.3 ps |
| slew | <= 0.32 ns | 0.275 ns | 0.275 ns |
| port register clock skew, clock slew | within 44.45 ps, held | 32.6 ps, 50.7 ps | 32.5 ps, 51.4 ps |
| static IR drop | <= 3% | 1.36% | 1.36% |
| SLVT share | <= 28% | 14.3% of 61,853 cells | 14.2% of 61,994 cells |
| register file region, read ports at SS | held | held; 310.1 ps setup, 67.9 ps hold | held; 309.2 ps setup, 67.4 ps hold |
| chain pin order, outline, LANES | held | 198 bits aligned, 237.6 x 151.2 um, 3 | the same; the LEF equals release 1.1's |
| throughput | >= 92 M subcarriers/s | 105.38 | 105.38 |
| cells moved, cells added, removed, resized | 0 moved; the rest reported | - | 0; 155 added, 14 removed, 50 resized (Vt swaps) |
| standard-cell area | reported | 9,293.0 um2 | 9,308.3 um2 (+15.3 um2) |
| nets rerouted | <= 619 (419 changed nets and 200 neighbours) | - | 573 |
| ECO wall time | about 30 minutes at 8 threads | - | 37 minutes, not met |

The ECO copies the fan-in cones of the three new registers (`u_chain.saturated_error`, `u_regs.errors[4]`, `u_regs.irq_enable[4]`) and of the two changed ones into release 1.1's final database, taking existing nets where they already carry the same function, and sweeps the 14 gates left without a load. Every start cell keeps its place. The 419 changed nets are routed with every other net held as special wiring, and the router then repairs the rule markers of the spliced block in single steps, which moved 69 other nets. Four buffers carry the new loads of four start cells' nets that came near the slew limit, and 50 of the 52 SLVT scan flops of release 1.1 return to LVT (runs 24 and 25). The ECO's wall time missed its aim of 30 minutes: the two routes, of the patch and of the buffers' nets, took 18.2 and 13.6 minutes, about 9 minutes of each in the router's first step over the whole spliced block, which lists the markers however few nets changed.

![changed nets of release 1.2](doc/images/ulc_slice_eco_run25.png)

The wires of the nets that the ECO changed, coloured by layer (M2 blue, M3 red, M4 green, M5 yellow, M6 magenta, M7 cyan), its new cells in white and the SRAMs as outlines, on the final database of runs 25 and 26, which are the same byte for byte.

## Release 1.0

Release 1.0 is the design and flow of commit 30453c0, which run 17 built from a clean checkout. The block is signed off: `make signoff` gave SIGNOFF PASS and the project's own checks passed on its final database (the abstract check, the measured results, the scan shift and four-state checks, each with its planted cases), and `signoff run signoff/ulc_slice.toml --release` on the same build gave SIGNOFF PASS under the release bars, with all 16 figures of runs/signoff.csv found again. Every database of run 17 is identical byte for byte to run 16's at the same stage, and the committed views in views/ equal the ones it built. The commits after 30453c0 up to 1dec687 change only documents, run records and the reason given for the open row of signoff/pending, and the later ones carry the work on release 1.1. What is still open is listed under Open items and in signoff/pending.

## RTL freeze

The RTL is frozen at commit cc19165. Its synthesized netlist has 7,854 um2 of standard cells and the nine SRAMs take 9,831 um2, so at 52% utilization and about 1.6:1 the core is 233.28 x 146.88 um (51.6%, 1.59:1). The outline is fixed in flow/flow.mk, and later netlists do not move it.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `build/` holds every result and is not committed. views/ holds the LEF, the late and early Liberty views and the chain pin order of release 1.1's final database, and views/saturated/ those of release 1.2's, written by `make views` and `make eco-signoff`; sign-off compares them with a rebuild. doc/integration.rst gives the integration notes.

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
| `make eco-function` | lock, design and bench of the release 1.2 ECO configuration on the patched RTL and testbench |
| `make eco-patch eco-route eco-repair eco-final` | the release 1.2 ECO on release 1.1's final database: patched netlist, changed nets routed with every other net held and the spliced block's rule markers repaired by the router, slew buffers, hold repair and Vt swaps, fill, stream-out and a picture of the changed nets, under build/ulc_slice_saturated |
| `make eco-signoff` | the ECO's views, its sign-off run and the own checks on its final database; `make signoff` runs it after release 1.1's |

Each release is built from a clean checkout with an empty build/. Release 1.2 and release 1.1 come from the same checkout: `make signoff` builds release 1.1 under build/ulc_slice and signs it off with signoff/ulc_slice.toml, then builds the ECO under build/ulc_slice_saturated and signs it off with signoff/ulc_slice_saturated.toml, and `signoff run signoff/ulc_slice_saturated.toml --release --out build/signoff/release_saturated` applies the release bars. Release 1.1 alone is `make signoff` at commit aa84d79, and release 1.0 is `make signoff` at commit 30453c0, each followed by `signoff run signoff/ulc_slice.toml --release` on its build.

The test command is `bash .ci/run`. It runs the function checks (lock, design, bench, coverage and mutants, and lock, design and bench of the ECO configuration), the flow through placement, the early sign-off run on the placed database, the floorplan check, and the scan shift and reset checks of the placed netlist, and prints a closing line of passed and failed steps.

## Open items

- When the routed block needs a repair, the repair stage routes every signal net again, because routing only the changed nets stopped four times in a row with DRT-1231 on pins of unchanged flops (run 13), and an incremental global route had not ended after 13 minutes (run 09). In a fourth try (run 18) pin access was analysed again on the repaired block before routing, which gave every pin an access point, and the router still stopped in its first round on the same flop pin as in run 13. Retried without a limit, with every net of the reported cell routed again after each stop, it stopped six times on scan pins of other unchanged flops in 65 minutes, with more markers each time. Release 1.1's routed block needed no repair, so its wires were kept (runs 21 to 23), but a block that needs one still takes the full new route. Release 1.2's ECO routes its changed nets alone with every other net held in a session read from the DEF and lets the router repair the spliced block in single steps (runs 24 and 25), which the base flow's repair stage does not use yet. This item stays in signoff/pending as repair-stage.
- The register clocks of release 1.1 spread by 33.8 ps at FF from the 5th to the 95th percentile (`make clock-report`, run 23), and those of release 1.2 by 34.1 ps (run 26), against the target of 25 ps, and the item stands in signoff/pending as clock-spread. Below the tree's second level, branch buffers stand off their ideal points beside the SRAMs, and a leaf's arrival moves by 6.3 to 21.0 ps from the global routes to the final SPEF, so balancing on the global routes cannot hold better than about 15 ps (runs 19 and 20).
- The global-route stage's setup repair swapped 52 scan flops to SLVT, where the specification keeps flops in LVT. The later stages keep flops in LVT, and no sign-off check covers it. Release 1.2's ECO takes 50 of them back to LVT. Two stay in SLVT, because in LVT a path that they launch or capture would keep less than 20 ps of setup at SS (`g_lane[1].u_lane/issue_address[3]`, 9.6 ps, and `u_chain/in_symbol[2]`, 17.1 ps, run 25).
- The ECO's route repairs the rule markers of the spliced block with the router, which moved 69 nets that the patch had not changed, among them the clock tree's root and three upper nets, so every `clk` register's arrival moved by about +0.5 ps at SS (run 25). The held route does not show the tree's double-spacing rule on held wires to the router.
- The hold repair on global routes put two `HB4xp67` on each chain input, which on the routed block held about 30 ps more hold at FF than needed (run 21). The Vt swap stage takes such hold buffers to SLVT for setup, but their area and power stay.
- The stage reports (flow/report.tcl) read the constraints before the parasitics, so on the routed stages their port paths are timed against a reference register chosen without wires: run 23's report read +14.9 ps of setup on the routed block, where the repair stage, reading the constraints again on the SPEF, read +7.5 ps.
- The gap between the global-route estimate and the SPEF was 64 ps in run 10 and 22.7 ps in run 12, against an aim of about 20 ps.
- drc runs on 77 of the die's 384 windows, its own sample, so the rest of the die has not been checked by the deck.
- Two mutants survive. One moves an ERROR response one hclk earlier when `rst_n` comes in the first two cycles of the first compute access after `hresetn`. The interface specification allows both outcomes, since its AHB-Lite section and the row on `rst_n` and a pending compute access in its section Requests that meet give the ERROR response for such an access without a number of wait states before it, so no run can tell them apart. The other removes the reset of the input ring address and is equivalent. After `rst_n` every beat is discarded until a slot start with CTRL.RUN set, so every sample buffer word that the lanes read after a reset was written after it. The address is used only as the sample buffers' write address and, through the RB tag, as the base of the lanes' read addresses, so another start value moves every write and every read by the same amount modulo 256, while the register file halves, the throttle and the sequencer's queue are reset and count RBs. This rests on the discard rule of the interface's Sample stream section. The reset test checks it with a reset inside an RB with the ring near word 210, followed by two whole symbols against the model, and the port traces of the mutant and the RTL were identical in every bench run. A four-state simulation would show the unreset address as unknown, which the mutant check, being two-state, does not see.
