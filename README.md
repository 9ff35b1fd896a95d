# Zeolite-IMEM

Zeolite-IMEM is the action instruction memory and decode unit of one match-action stage of a switch pipeline. Each cycle it takes up to four table results from the match block on its north edge, corrects their action data, reads the instructions that they address from 48 SRAM macros, merges the four lanes slot by slot, and drives 32 bits of controls to each of 160 container ALUs on its south edge, six cycles after the result arrived. It also carries the pipeline's 512-bit metadata bypass bus from west to east in exactly two cycles. It is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for 1.125 GHz at SS, 0.63 V, 100 C.

![Placed top: four slices along the south edge, the action-data unit in the middle, bypass stages in the channels](runs/img/zeolite_imem_placed.png)

![Routed action-data unit](runs/img/imem_adu_routed.png)

The design has three levels: the top `zeolite_imem`, the action-data unit `imem_adu` (one partition) and the instruction slice `imem_slice` (one partition, placed four times, twelve `fakeram7_64x256` each). The specification is in `doc/`: the function in `doc/specification.rst`, every port and register in `doc/interface.rst`, the floorplan and its derivations in `doc/floorplan.rst`, the partitions' port budgets in `doc/budgets.rst`, the review of the plan in `doc/design_review.rst` and the testbench in `doc/verification.rst`.

## Status

The design is in its first full pass: RTL, reference model and testbench, constraints by level and mode, and every level taken from the trial netlist toward GDS. **Nothing is signed off.** The sign-off command (`signoff`, installed on the build machine) is the project's sign-off, and only its SIGNOFF PASS counts.

**RTL freeze.** The RTL under `rtl/` is frozen as it stands at commit 88d6572 (merged into the main line at db10659). It last changed in 88d6572 (the register map decodes the address one cycle before its read multiplexer) and b623f99 (the `core_reset` flag of `IW_STATUS`, which reports commits lost to a core reset). A later RTL change needs a reason from a report, a review or a failing test, named in its commit and run record.

Where each level stands, with the run that made each figure. The build machine was replaced before the current pass, so every figure below comes from builds made since commit 73a62c0 unless its run says otherwise.

| Level | Reached | Sign-off | Run |
|---|---|---|---|
| `imem_adu` | GDS, 0 routing violations (build of 0629aa3) | whole run at 99eb265: FAIL on one setup endpoint (-0.15 ps at `scan_out[1]`, SS, functional mode) and OPEN on IR (1.26% against 1%); slew now passes; 23 checks pass | runs/r14_adu_routed.rst, runs/signoff.csv |
| `imem_slice` | detailed route, left in its fourth pass: 123,601, 54,796 and 52,111 violations after the first three, over a global route with 25,029 overflow (no longer 88,546 after one iteration); no GDS | no whole run yet; `--early` passes on the placed slice | runs/r13_slice_m5_over_macros.rst |
| `zeolite_imem` | clock tree on placed partition views; global route stopped in its 21st round at about 14,000 overflow; no GDS | `--early` passes; no whole run | runs/r15_top_global_route.rst |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 5% OCV, 27 ps uncertainty | 0.888 ns | adu routed -0.15 ps, one endpoint (sign-off); slice -32.3 ps after its tree (flow estimate), -704.7 ps with the global route's parasitics, on wires detoured round the macros and driven by cells that no slew repair saw; top -75.4 ps after its tree on placed views (flow estimate) | runs/r14, runs/r13, runs/r15 |
| Hold at SS and FF | no violation | adu routed +2.1 ps at FF (sign-off); slice -20.8 ps after its tree (flow estimate); top -166.9 ps at FF after its tree on placed views, nearly all at partition inputs (flow estimate) | runs/r14, runs/r13, runs/r15 |
| ALU operations a cycle | at least 160 | 160 of 160 slots (`bench_alu_ops_per_cycle`) | signoff bench |
| Latency, table result to `alu_ctl` | at most 6 cycles | 6 (`scripts/bench_latency.sh`) | signoff bench |
| Bypass, `byp_in` to `byp_out` | exactly 2 cycles | 2 | signoff bench |
| Utilization, slice | 48% | 34.7% placed (missed: the outline grew so that the slice could route at all) | runs/r10, runs/r13 |
| Utilization, action-data unit | 52% | 57.3% routed | `scripts/odb_check.sh utilization`, runs/r14 |
| SLVT share | at most 28% | adu 0.25% routed, slice not measured on this build | `scripts/odb_check.sh slvt_share` |
| Scan chains | at most about 650 flops | slice 8 of at most 587, adu 6 of at most 589, top 3 of at most 512 and 1 of 82 | floorplan check, runs/r09 |
| Channels between partitions | at most 12 um | 10.152 to 10.314 um | `scripts/odb_check.sh channels` on the placed top |
| M6 over `u_slice1` | plan about 870 of 1,780 tracks | at most 23.3% of free tracks (439 nets), on a route that did not converge | runs/r11 |
| Static IR drop | 1% a partition, 2% the top | adu 1.26% (VDD); slice not run; top not run | sign-off `ir` |
| SRAM power | 3 mW a macro | 3.16 mW each at TT from the SRAM's Liberty view (`scripts/macro_power.sh`), a miss of the view itself | doc/verification.rst |
| Parity-squash ECO rehearsal (E4 to E5 through the new gate) | no negative slack | +36.2 ps on the placed slice with the lowered macro rows (lane 0, ideal clocks); not run on a routed slice | `scripts/eco_rehearsal.tcl` |

What is closed: the function checks `lock`, `design`, `bench`, `coverage` and `mutants` at every level (coverage at least 90% of lines and branches, in CI); in the action-data unit's whole sign-off run every check but one setup endpoint and IR; the four-state reset check of the RTL and the gate-level four-state check of every synthesized netlist and of the routed adu; the reset fan-out check; the scan shift simulation through every chain of the placed partitions and of the routed adu; the early sign-off run on every level.

What is open, each with its row in `signoff/pending` (the sign-off command's checks) or `tests/pending` (the project's own checks and CI steps):

* The slice does not route clean. The global router had blocked M5 over the SRAMs; with that fixed and the macro rows lowered its trial overflow fell from 73,806 to 8,911, but after the clock tree (4,304 hold buffers) the route still leaves 25,029, mostly horizontal over the macros, and the detailed router stood at 52,111 violations after three passes when this pass ended, so the slice has no GDS yet (runs/r13_slice_m5_over_macros.rst). Its repair at global route was skipped to save time, and with it the slew repair of detoured nets. Its outline is 124.2 um high, so the die is 1,154.952 x 134.53 um and the slice's utilization is far below 48%.
* The top has not been routed: on views of placed partitions its global route stalls at about 14,000 overflow, over the inner slices at the heights of the supply bands and under the slices' north edges, and its clock tree, fed through the placed views' unbuffered clock pins, misses setup and hold (runs/r15_top_global_route.rst). No flat timing has run on routed netlists.
* The action-data unit's IR drop (1.26%, between its bands at 100.0 and 124.5 um) and its one setup miss at a scan output (-0.15 ps); no timing ECO on the routed database has been written.
* The SRAM's own power (3.16 mW) is above the 3 mW budget of the plan.
* The utilization of both partitions is off target (slice 34.7% placed against 48%, action-data unit 57.3% routed against 52%).
* The ECO itself (the second revision) has not started.

The action-data unit's build routed with the global-route script as it stood before a8d5725; later changes to that script only add branches for levels with macros and for the slice, so its route stages were marked current instead of being run again (runs/r14). Every figure names its run, and each run record names its commit.

## Building

You need the build machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and the `signoff` command. Every result is rebuilt from the committed files into `build/`, and a stage is redone only when the content of its inputs changes.

| Command | Result |
|---|---|
| `make place` | Both partitions synthesized, floorplanned and placed |
| `make final-imem_slice`, `make final-imem_adu` | A partition through clock tree, global and detailed route, fill and GDS |
| `make abstracts-zeolite_imem` | LEF, Liberty (one corner a session) and netlist views of each partition, from its routed database where it has one |
| `make final-zeolite_imem` | The top through the same stages, with the partitions as blocks |
| `make report-imem_slice` | Timing of the placed slice at SS (likewise for each level) |
| `make check-imem_slice` | The floorplan and scan check of the placed slice |
| `make xcheck` | The four-state reset check of the RTL in Icarus |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, then the project's own scripts (outside CI) |
| `make ci` | The checks of continuous integration (the test command) |

The project's own scripts cover what `signoff` does not measure: flat timing across the hierarchy (`scripts/flat_timing.sh`), utilization, SLVT share, channel widths and M6 tracks over `u_slice1` (`scripts/odb_check.sh`), latency and bypass from the bench (`scripts/bench_latency.sh`), SRAM power per instance (`scripts/macro_power.sh`), the four-state gate-level check (`scripts/gate_xcheck.sh`), the scan shift simulation (`scripts/scan_shift_sim.sh`) and the parity-squash ECO rehearsal (`scripts/eco_rehearsal.tcl`). Each is seen to fail on a bad input; the Verification chapter lists them.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` at each level, the four-state reset check and the reset fan-out check, the partitions' flow through placement and the top's synthesis, the floorplan check and the scan shift simulation of each placed partition, the gate-level four-state check of each synthesized netlist, a failing case for each of the project's own checks, and `signoff run --early` at each level, and ends with a line `N passed, N failed, N listed misses`. A step that fails as a listed miss has a row `ci:STEP` in `tests/pending`, with the lines that its log must hold; it still runs and prints its failure, and CI fails when an unlisted step fails, when a listed step fails in another way, or when a listed step passes. The one listed miss is the slice's floorplan check, whose utilization item fails against the 48% target (34.7%). In a fresh clone with an empty HOME at commit 99eb265 (`CI_JOBS=4`, 40 minutes) it ended `27 passed, 0 failed, 1 listed misses`.
