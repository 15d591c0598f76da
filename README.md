# Acireale-ULC uplink combiner slice

`ulc_slice` is the saturation-aware uplink combiner slice of a 32T32R massive-MIMO radio unit ASIC. It combines eight antennas of 12-bit I/Q samples into four uplink layers per subcarrier over a 100 MHz carrier, scales each antenna's weights by a reliability score derived per resource block from clipping and power, and adds its result to the partial sum of the slice upstream. Four slices are chained on the chip. The block is hardened flat in ASAP7 at 1.125 GHz (889 ps) with nine SRAM macros and about 53,000 logic cells (63,303 cells with scan, clock tree and repair in release 1.4).

![routed ulc_slice](doc/images/ulc_slice_routed_run30.png)

The routed and filled block of release 1.4 (run 30, runs/30_port_registers.rst): the nine SRAM columns in one band, the register file region in the middle with the lane regions north and south of it, and the chain's output stage in the band along the north edge.

The specification is in doc/plan.rst, the ports and registers in doc/interface.rst, the integration notes in doc/integration.rst, and the review of the plan in doc/design_review.rst.

## Targets and results

Release 1.4 is signed off. Every measured figure below comes from run 30 (runs/30_port_registers.rst), `make signoff` in a clean clone of commit cead6fb with an empty build/, into which the slew repair stage (commit 6d0e499), the Liberty views (commit 41f93a5) and the pending rows (commit 8ee7879) were pulled as the run reached them, and from the reports of its stages. `signoff run signoff/ulc_slice.toml` on that build at commit 8ee7879 gave SIGNOFF PASS, and the project's own checks passed. The release bars, `signoff run signoff/ulc_slice.toml --release`, on the same build gave SIGNOFF PASS (29 passed). The release run from a clean clone of commit 8ee7879 with an empty build/ (run 31, runs/31_release.rst) built the same databases and views byte for byte, and its sign-off and release bars gave SIGNOFF PASS.

| target | required | measured in run 30 | source |
|---|---|---|---|
| compute clock at SS, setup | 889 ps, WNS >= 0 | +20.5 ps, TNS 0 | sign-off |
| compute clock at SS, setup after placement | 889 ps, within 45 ps | +3.7 ps, TNS 0, ideal clocks, placement parasitics | placement stage report |
| compute clock at SS, setup after the tree | 889 ps | -15.6 ps on `psum_in_valid`, TNS -15.6 ps, propagated clocks, placement parasitics; setup and hold are repaired on the global routes | tree stage report |
| hold at FF, TT and SS | >= 0 | +6.9 ps at FF, +13.8 ps at TT, +18.6 ps at SS, both modes | sign-off |
| sustained throughput | >= 92 M subcarriers/s | 105.38 | bench workload in sign-off |
| detector-to-weight loop | <= 20 cycles | 17 cycles, fixed | sequencer assertion in every bench run of sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 100% of 1,234 lines, 413 of 414 branches | sign-off |
| lane count | 3 to 5, nearest 50,000 logic cells | 3, with 53,369 logic cells (57,560 cells with buffers and ties) | synthesized netlist; the count was chosen from the trial synthesis of run 01 |
| utilization at RTL freeze | 52% | 51.6% (7,854 um2 of cells and 9,831 um2 of macros in 34,264 um2); release 1.4 synthesizes to 7,897 um2 | floorplan stage |
| outline | about 1.6:1 | 233.28 x 146.88 um core, 1.59:1, in a 237.6 x 151.2 um die, fixed at RTL freeze | floorplan stage, sign-off |
| SLVT share | <= 28% of cells | 13.0% of 63,303 cells, no flop in SLVT | `make measure` |
| static IR drop per rail | <= 3% | 1.50% VDD, 1.40% VSS | sign-off |
| read-port paths, setup | reported at SS and FF | 309.7 ps SS, 554.4 ps FF, final database with its SPEF | `make measure` |
| read-port paths, hold | reported at SS and FF | 85.9 ps SS, 36.9 ps FF, final database with its SPEF | `make measure` |
| register file in one region abutting the lanes | placed design | held: 5,713 standard cells, none outside the region, both lane regions abut it (final database) | `make measure` |
| slew | <= 0.32 ns | 0.300 ns at SS, none over at any corner | sign-off |
| port register clock skew | within 44.45 ps of the mean | 27.3 ps at SS | sign-off |
| clock slew | <= 60 ps at TT | 47.3 ps | sign-off |
| global route overflow | 0 | none, after the first route and after the route that follows the hold repair | global-route stage logs |
| scan chains | 7 equal clk chains, 1 hclk chain | flushed on the final netlist (five clk chains of 1,443 flops and two of 1,444, 97 on hclk) | `make scan-shift` |
| control outputs after reset | never unknown | known on RTL and on the final netlist | `make xcheck` |
| detailed routing | no violations | none, after the repair stage's new route and the slew repair stage's route too | sign-off |
| abstract against the routed block | within 5 ps | held: size, origin, 611 pins and every routed shape match, every arc within 1.4 ps at SS and 1.3 ps at FF | `make check-abstract` |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (lock, frozen, antenna, levels and faults not applicable) | `make signoff` |
| power on the workload at TT | figure | 81.3 mW, an estimate, since it rests on the SRAM models | sign-off |

## Release 1.4

Release 1.4 mends one fault of release 1.3 (design review, row CR-12): a head whose results left late, after a pause of its samples, lost the rest of the symbol at every downstream slice, because a downstream slice took any pause of more than 32 cycles inside a chain symbol for beats lost upstream. No pause loses a symbol now, so a late head costs the slices below nothing while their wait bound covers it. Since no timing rule tells a late head from a reset upstream, a slice that is reset marks the beats that it lost: its first beat after the reset, unless that beat starts a symbol, leaves with the first flag set and the symbol index one lower, and a slice below loses the rest of the cut symbol as that mark passes. The rules stand in the slice specification's sections Head and Downstream and in the interface specification's section Partial-sum chain. The head's `HEAD_PERIOD` is no longer limited to 0x2000, and the block after the last slice must discard cut marks (integration notes, Resets).

The change lies in `ulc_chain` alone, but it changes the logic that the pairing select comes from, so the block was laid out anew and not changed by an ECO. The floorplan now fences the chain's output stage into the band along the north edge, since a first placement without the fence split that stage between both edges and missed setup by 139 ps (runs/29_late_head.rst). The first layout with the fence, run 29, was not signed off: the placer had drawn the north port register away from its pins, and its Liberty views missed the flat block on those ports, a clock leaf stood outside its registers' fence, and the repair stage's new route left slow nets. Run 30 holds the chain port registers at their pins through placement, keeps every flop in LVT, moves such clock leaves into their registers' fence, and repairs the slew of the new route in a stage of its own that routes only the nets that it changed (runs/30_port_registers.rst). The ECO of release 1.2 (eco/, signoff/ulc_slice_saturated.toml, views/saturated/, doc/eco.rst) stays in the repository outside the build and CI, and runs at commit 8ff865a. The testbench of release 1.1, tb/ulc_tb.sv, is unchanged; the tests of releases 1.2 to 1.4 are the patch tb/ulc_tb.patch, which make applies to a copy. The tests `late` (a late head's beats, with pauses of up to 912 cycles, all paired and no error bit) and `mark` (the slice's own cut mark, to the cycle) fail on the RTL of release 1.3. In `cut` and `gap` the upstream resets now send the cut mark, and the symbol after a cut may be lost, as the specification allows. The test `tail` fails on an RTL that loses the cut symbol one beat after the mark instead of at the mark. The tests of release 1.3's repairs share one bench run with them, since sign-off takes at most 12.

| figure | release 1.3 (run 27) | release 1.4 (run 30) |
|---|---|---|
| setup at SS | +20.7 ps | +20.5 ps |
| hold at FF, TT and SS, both modes | +6.5, +11.6, +15.4 ps | +6.9, +13.8, +18.6 ps |
| slew at SS | 0.271 ns | 0.300 ns |
| port register clock skew, clock slew | 35.6 ps, 49.4 ps | 27.3 ps, 47.3 ps |
| static IR drop | 1.55% | 1.50% |
| SLVT share | 12.9% of 62,402 cells | 13.0% of 63,303 cells |
| standard-cell area | 9,342.1 um2 | 9,421.9 um2 |
| read ports at SS, setup and hold | 240.1 ps, 68.2 ps | 309.7 ps, 85.9 ps |
| register clock spread at FF, 5th to 95th percentile | 32.1 ps | 29.6 ps |
| power on the workload at TT | 80.8 mW | 81.3 mW |
| throughput | 105.38 | 105.38 |
| LEF, chain pin order, outline | release 1.1's, byte for byte | release 1.1's, byte for byte |

Release 1.4 is the state of commit 8ee7879, laid out by run 30; later commits change documents only. Run 30 began from a clean clone with an empty build/, but the stages from the slew repair on ran again in that build after later commits were pulled in, so it is not a release run from a clean checkout of commit 8ee7879. Run 31 is that release run: `make signoff` from a clean clone of commit 8ee7879 with an empty build/ built the same databases from the tree stage on and the same views, byte for byte, and its sign-off gave SIGNOFF PASS (runs/31_release.rst). The Liberty views in views/ are run 30's, and the LEF and the chain pin order equal release 1.1's.

## Releases

| release | commit | run | how it is built |
|---|---|---|---|
| 1.4 | 8ee7879 | 31 (runs/31_release.rst); first layout run 30 (runs/30_port_registers.rst) | `make signoff`, then `signoff run signoff/ulc_slice.toml --release --out build/signoff/release` |
| 1.3 | 3664abf | 28 (runs/28_release.rst); first layout run 27 (runs/27_chain_repair.rst) | `make signoff`, then `signoff run signoff/ulc_slice.toml --release --out build/signoff/release` |
| 1.2 | 8ff865a | 26 (runs/26_release.rst) | `make signoff` builds release 1.1 and then the ECO on it; `signoff run signoff/ulc_slice_saturated.toml --release --out build/signoff/release_saturated` |
| 1.1 | aa84d79 | 23 (runs/23_release.rst) | `make signoff`, then the release bars on signoff/ulc_slice.toml |
| 1.0 | 30453c0 | 17 (runs/17_release.rst) | the same |

Releases 1.0 to 1.4 were built from a clean checkout with an empty build/ and signed off, as their run records give. The RTL was frozen at commit cc19165, whose synthesized netlist fixed the outline in flow/flow.mk at 52% utilization and about 1.6:1; later netlists do not move it.

## Building

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow. `build/` holds every result and is not committed. views/ holds the LEF, the late and early Liberty views and the chain pin order of release 1.4's final database (run 30), written by `make views`, and sign-off compares them with a rebuild. views/saturated/ holds those of release 1.2. doc/integration.rst gives the integration notes.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench`, on the testbench with the patch tb/ulc_tb.patch applied |
| `make function` | the same with coverage and mutants |
| `make synth floorplan scan pdn place` | synthesis, then the project's own OpenROAD stages, one database each under build/ulc_slice |
| `make cts global-route route eco slew-repair vt-swap final gds` | clock tree, global and detailed routing, the repair stage on the routed block, the slew repair of its new route, Vt swaps on its SPEF, fill and stream-out, each with its stage report |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan targets held against the placed design |
| `make scan-shift xcheck` | scan shift through every chain, and the four-state reset check (RTL and netlist) |
| `make measure` | the measured results that sign-off does not give, from a database |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF per corner, a late and an early Liberty view per corner, SDC per mode, chain pin order |
| `make clock-report clock-report-cases` | register clock arrival per corner, half and unit, hold cells by stage, clock network cells and the power split at TT, from a database with its SPEF, and the planted case that it must reject |
| `make check-abstract check-abstract-cases` | the LEF and Liberty views against the routed block, and the planted cases that it must reject |
| `make signoff` | everything to GDS, the views, the whole sign-off run (`SIGNOFF_ARGS=--record` records its figures in runs/signoff.csv) and the own checks of the final database and netlist |
| `signoff run signoff/ulc_slice.toml --release --out build/signoff/release` | the release bars on the build that `make signoff` finished |

A release is built from a clean checkout with an empty build/, as the table under Releases gives.

The test command is `bash .ci/run`. It runs the function checks (lock, design, bench, coverage and mutants), the flow through placement, the early sign-off run on the placed database, the floorplan check, and the scan shift and reset checks of the placed netlist, and prints a closing line of passed and failed steps.

## Open items

- The repair stage routes every signal net again after a full repair, which a routed block needs when it misses setup by more than the Vt swap stage's margin of 20 ps or misses hold, slew or the port clock bar, because routing only the changed nets stopped with DRT-1231 on pins of unchanged flops (runs 13 and 18); release 1.2's ECO routed its changed nets alone with every other net held (runs 24 and 25), a method that the base flow does not use. Release 1.4's routed block had three slew misses and went through the full repair and a new route of every signal net, whose slow nets the slew repair stage then buffered and routed alone, 16 nets with no stop on a pin without access point (run 30). The same repair had stopped with a segfault in the resizer's buffer removal on run 27's routed block (`rsz::UnbufferMove` through `grt::GlobalRouter::getPinGridPositions`), a fault of the tool, and in run 29 it ran through and removed 109 buffers, so the fault depends on the block. This item stays in signoff/pending as repair-stage.
- The register clocks spread by 29.6 ps at FF from the 5th to the 95th percentile (`make clock-report`, run 30), against the target of 25 ps of release 1.1 (39.8 ps in run 29, 32.1 ps in release 1.3, run 27, and 33.8 ps in release 1.1, run 23), and the item stands in signoff/pending as clock-spread. Below the tree's second level, branch buffers stand off their ideal points beside the SRAMs, and a leaf's arrival moves by 6.3 to 21.0 ps from the global routes to the final SPEF, so balancing on the global routes cannot hold better than about 15 ps (runs 19 and 20).
- flow/slew_repair.tcl repeats the repair stage's steps that lock the unchanged cells, collect the changed nets and route them (about 30 lines of flow/eco.tcl). Moving them into one file changes the repair stage's inputs, which rebuilds the layout from that stage on, so it waits for the next change of the layout.
- The hold repair on global routes put two `HB4xp67` on each chain input. On run 27's routed block they cost the chain inputs their setup (-16.5 ps), and the Vt swap stage took 164 of them to SLVT, but their area and power stay.
- The stage reports (flow/report.tcl) read the constraints before the parasitics, so on the routed stages their port paths are timed against a reference register chosen without wires: run 27's report read -4.3 ps of setup on the routed block, where the repair stage, reading the constraints again on the SPEF, read -16.5 ps.
- The gap between the global-route estimate and the SPEF was 64 ps in run 10 and 22.7 ps in run 12, against an aim of about 20 ps.
- drc runs on 77 of the die's 384 windows, its own sample, so the rest of the die has not been checked by the deck.
- Two mutants survive. One sets `u_bridge.pending` at `hresetn`, which moves an ERROR response one hclk earlier when `rst_n` comes in the first two cycles of the first compute access after `hresetn`. The interface specification allows both outcomes, since its AHB-Lite section and the row on `rst_n` and a pending compute access in its section Requests that meet give the ERROR response for such an access without a number of wait states before it, so no run can tell them apart. The other removes the reset of the input ring address and is equivalent. After `rst_n` every beat is discarded until a slot start with CTRL.RUN set, so every sample buffer word that the lanes read after a reset was written after it. The address is used only as the sample buffers' write address and, through the RB tag, as the base of the lanes' read addresses, so another start value moves every write and every read by the same amount modulo 256, while the register file halves, the throttle and the sequencer's queue are reset and count RBs. The reset test checks it with a reset inside an RB with the ring near word 210, followed by two whole symbols against the model. A four-state simulation would show the unreset address as unknown, which the mutant check, being two-state, does not see.
- A reset upstream costs the slices below the rest of the cut symbol and every symbol that reaches them before they have caught up, as the slice specification's Downstream section gives. A slice below cannot tell the reset's gap from a late head until the cut mark arrives, so it holds the cut symbol's results through the reset while its input waits. Only a chain signal that the reset itself drives would remove the wait, and the ports are unchanged in this release.
- The test `tail` (a cut mark that is its symbol's last beat, then a pause of the head's samples) fails when a slice below loses the cut symbol one beat after the mark instead of at the mark, since the held results then stall its lanes and the next symbol is lost. It checks the outcome, not the cycle in which the lanes are freed, so a slice that freed them some cycles after the mark but within the pause would pass. Without the pause the specification allows the next symbol to be lost, so the test needs it. Sign-off runs it at seed 12 alone. At seeds 100 to 160, run outside sign-off, it passed on the RTL and failed on that variant.
- The bench has one slice. The tests of the chain repairs drive the beats that upstream slices would send, including the loss window of a slice in reset (from the first `clk` edge of its reset to three cycles after its release) and its cut mark, so a chain of four slices is not simulated. The cut mark whose index equals the latest symbol's is exercised once at seed 12 (`gap`, symbol 6), and marks 2 to 8 symbols behind not at all. The head reset is tested at `RB_COUNT` 2, not at 273. The bridge test runs on RTL without delays, where `hresp` and `hreadyout` cannot split, so on release 1.2's RTL it shows the fault as an OKAY response, not as the stall. The `SHIFT` test covers a head, not a downstream slice.
- The review of the repairs left two items open (design review, CR-11 and the sentence below the table): the head's pacing against NR symbols of two lengths sets `ERRORS.LATE` on most symbols with `HEAD_PERIOD` 0x0C43, and a start delay above about 350 cycles lets the head's input fall behind, and a `CTRL` write in the cycle of a start has no row in the interface specification's Requests that meet.
