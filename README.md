# Zeolite-IMEM

Zeolite-IMEM is the action instruction memory and decode unit of one match-action stage of a switch pipeline. Each cycle it takes up to four table results from the match block on its north edge, corrects their action data, reads the instructions that they address from 48 SRAM macros, merges the four lanes slot by slot, and drives 32 bits of controls to each of 160 container ALUs on its south edge, six cycles after the result arrived. It also carries the pipeline's 512-bit metadata bypass bus from west to east in exactly two cycles. It is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for 1.125 GHz at SS, 0.63 V, 100 C.

![Placed top: four slices along the south edge, the action-data unit in the middle, bypass stages in the channels](runs/img/zeolite_imem_placed.png)

![Routed action-data unit](runs/img/imem_adu_routed.png)

The design has three levels: the top `zeolite_imem`, the action-data unit `imem_adu` (one partition) and the instruction slice `imem_slice` (one partition, placed four times, twelve `fakeram7_64x256` each). The specification is in `doc/`: the function in `doc/specification.rst`, every port and register in `doc/interface.rst`, the floorplan and its derivations in `doc/floorplan.rst`, the partitions' port budgets in `doc/budgets.rst`, the review of the plan in `doc/design_review.rst` and the testbench in `doc/verification.rst`.

## Status

The design is in its first full pass: RTL, reference model and testbench, constraints by level and mode, and every level taken from the trial netlist to GDS and through a whole sign-off run. **Nothing is signed off.** The sign-off command (`signoff`, installed on the build machine) is the project's sign-off, and only its SIGNOFF PASS counts.

**RTL freeze.** The RTL under `rtl/` is frozen as it stands at commit 88d6572 (merged into the main line at db10659). It last changed in 88d6572 (the register map decodes the address one cycle before its read multiplexer) and b623f99 (the `core_reset` flag of `IW_STATUS`, which reports commits lost to a core reset). A later RTL change needs a reason from a report, a review or a failing test, named in its commit and run record.

Where each level stands, with the run that made each figure. The figures below come from the builds and sign-off runs of commits 4992743 to f5dda83 (signoff 1.6d) unless their run says otherwise.

| Level | Reached | Sign-off | Run |
|---|---|---|---|
| `imem_adu` | GDS, 0 router violations; timing ECO on the routed database (6 cells to SLVT) | whole run at 4992743: **OPEN**, 25 checks pass, IR open (1.26% against 1%); setup +5.5 ps, hold +2.1 ps | runs/r16_adu_timing_eco.rst |
| `imem_slice` | GDS after two detailed-route passes, 54,796 router violations left, over a global route with 25,029 overflow | whole run at 9990715: **OPEN**, 20 checks pass; open on routing (51,143), DRC (2,763), LVS (469 shorts), slack (setup -652.4 ps, hold -383.0 ps), clocks, electrical, IR (1.84%) | runs/r17_slice_routed.rst |
| `zeolite_imem` | GDS after two detailed-route passes, 10,926 router violations left, over a global route with 15,866 overflow (M6 over the slices); partitions as hardened blocks from their routed views | whole run at f5dda83: FAIL, 21 checks pass (equivalence, RTL, structure, crossings, gate-level simulation, power, grid, macros among them); routing (10,855), DRC (4,370), LVS (partitions empty in the top's GDS), slack, levels open; IR (6.09%/7.06%), clocks and electrical failed before their rows were written from this run | runs/r18_top_routed.rst |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 5% OCV, 27 ps uncertainty | 0.888 ns | adu +5.5 ps (sign-off); slice -652.4 ps (sign-off), on wires detoured round the macros; top -235.1 ps and -292.0 ps at byp_out (sign-off, the top's own routed wires without repair); flat -649.9 ps (`scripts/flat_timing.sh`, the slice's own paths) | runs/r16, runs/r17, runs/r18 |
| Hold at SS and FF | no violation | adu +2.1 ps at FF (sign-off); slice -383.0 ps at SS and -357.7 ps at FF (sign-off), SRAM read data to the read registers; top -184.4 ps at FF on the register map's scan inputs (sign-off); flat -383.0 ps at SS and -357.7 ps at FF (`scripts/flat_timing.sh`, the slices' SRAM read data) | runs/r16, runs/r17, runs/r18 |
| ALU operations a cycle | at least 160 | 160 of 160 slots (`bench_alu_ops_per_cycle`) | signoff bench |
| Latency, table result to `alu_ctl` | at most 6 cycles | 6 (`scripts/bench_latency.sh`) | signoff bench |
| Bypass, `byp_in` to `byp_out` | exactly 2 cycles | 2 | signoff bench |
| Utilization, slice | 48% | 38.7% routed (missed: the outline grew so that the slice could route at all; at 48% the die would be 29,280 um2 against 31,790 um2) | `scripts/odb_check.sh utilization`, runs/r17 |
| Utilization, action-data unit | 52% | 57.3% routed (at 52% the die would be 6,737.5 um2 against 6,110.8 um2) | `scripts/odb_check.sh utilization`, runs/r16 |
| SLVT share | at most 28% | adu 0.27%, slice 11.61% (4,090 cells from the ECO), top 0.22%, routed | `scripts/odb_check.sh slvt_share` |
| Scan chains | at most about 650 flops | slice 8 of at most 587, adu 6 of at most 589, top 3 of at most 512 and 1 of 82; shift simulation passes through every chain of both routed partitions | floorplan check, `scripts/scan_shift_sim.sh` |
| Channels between partitions | at most 12 um | 10.152 to 10.314 um on the routed top | `scripts/odb_check.sh channels` |
| M6 over `u_slice1` | plan about 870 of 1,780 tracks | at most 464 nets against 1,888 free tracks (24.6%) across `u_slice1`, from the top's global route, which ended with 15,866 overflow | `scripts/odb_check.sh m6_tracks`, runs/r18 |
| Static IR drop | 1% a partition, 2% the top | adu 1.26%, slice 1.84% (VDD); top 6.09% on VDD and 7.06% on VSS against 2% | sign-off `ir` |
| SRAM power | 3 mW a macro | 3.16 mW each at TT from the SRAM's Liberty view (`scripts/macro_power.sh`), a miss of the view itself | doc/verification.rst |
| Parity-squash ECO rehearsal (E4 to E5 through the new gate) | no negative slack | -540.0 ps on the routed slice (lane 0, its SPEF, propagated clocks), on the detours that fail the slice's own timing; +36.2 ps on the placed slice | `scripts/eco_rehearsal.tcl`, runs/r17 |

What is closed: the function checks `lock`, `design`, `bench`, `coverage` and `mutants` at every level (coverage at least 90% of lines and branches, in CI); every check of the action-data unit's whole sign-off run but IR, after the timing ECO on its routed database; in the slice's whole run the equivalence of its final netlist to the RTL, gate-level simulation, grid, macros, placement, power, crossings, SDC and exceptions; the four-state reset check of the RTL and the gate-level four-state check of every synthesized netlist and of both routed partitions; the reset fan-out check; the scan shift simulation through every chain of both routed partitions; the early sign-off run on every level; latency and bypass from the bench.

What is open, each with its row in `signoff/pending` (the sign-off command's checks) or `tests/pending` (the project's own checks and CI steps):

* The slice does not route clean. Its route of this pass used 20 congestion rounds and left 25,029 overflow; the detailed router was stopped after two passes with 54,796 violations, so that the slice reached GDS. Sign-off finds the router's shorts and spacing violations, 2,763 DRC violations, setup 652 ps short and hold 383 ps short, the latter from SRAM read data to read registers whose gated clock arrives late after its nets were routed round the macros (runs/r17_slice_routed.rst). The same tree routed with 10 rounds leaves 7,277 overflow and a setup estimate of -308.7 ps, which is the next pass's route.
* The top does not route clean: its global route ends with 15,866 overflow, nearly all on M6 over the slices, and the detailed router left 10,926 violations after two passes. Sign-off finds setup -235.1 ps and -292.0 ps at `byp_out`, hold -184.4 ps at FF, 615 pins over the slew limit (no repair after the global route), three scan ports without a port buffer, port skew of 108 ps on the bypass registers, IR drop of 6.09% and 7.06% against 2%, and the partitions drawn as empty cells in the top's GDS (runs/r18_top_routed.rst). Flat timing fails in all four sessions, on the slices' own paths above all.
* The action-data unit's IR drop (1.26%, between its supply bands at 100.0 and 124.5 um); the slice's IR drop (1.84%).
* The SRAM's own power (3.16 mW) is above the 3 mW budget of the plan.
* The utilization of both partitions is off target (slice 38.7% routed against 48%, action-data unit 57.3% routed against 52%).
* The ECO itself (the second revision) has not started, and its rehearsal on the routed slice misses by 540 ps on the slice's own detours.

Every figure names its run, and each run record names its commit.

## Building

You need the build machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and the `signoff` command. Every result is rebuilt from the committed files into `build/`, and a stage is redone only when the content of its inputs changes.

| Command | Result |
|---|---|
| `make place` | Both partitions synthesized, floorplanned and placed |
| `make final-imem_slice`, `make final-imem_adu` | A partition through clock tree, global and detailed route, fill, the timing ECO on the routed database (`flow/common/eco_timing.tcl`: LVT to SLVT cells of the same footprint on setup paths that miss by at most 30 ps or lie within 5 ps of a miss) and GDS |
| `make abstracts-zeolite_imem` | LEF, Liberty (one corner a session) and netlist views of each partition, from its routed database where it has one |
| `make final-zeolite_imem` | The top through the same stages, with the partitions as blocks |
| `make report-imem_slice` | Timing of the placed slice at SS (likewise for each level) |
| `make check-imem_slice` | The floorplan and scan check of the placed slice |
| `make xcheck` | The four-state reset check of the RTL in Icarus |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, then the project's own scripts (outside CI) |
| `make ci` | The checks of continuous integration (the test command) |

The project's own scripts cover what `signoff` does not measure: flat timing across the hierarchy (`scripts/flat_timing.sh`), utilization, SLVT share, channel widths and M6 tracks over `u_slice1` (`scripts/odb_check.sh`), latency and bypass from the bench (`scripts/bench_latency.sh`), SRAM power per instance (`scripts/macro_power.sh`), the four-state gate-level check (`scripts/gate_xcheck.sh`), the scan shift simulation (`scripts/scan_shift_sim.sh`) and the parity-squash ECO rehearsal (`scripts/eco_rehearsal.tcl`). Each is seen to fail on a bad input; the Verification chapter lists them.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` at each level, the four-state reset check and the reset fan-out check, the partitions' flow through placement and the top's synthesis, the floorplan check and the scan shift simulation of each placed partition, the gate-level four-state check of each synthesized netlist, a failing case for each of the project's own checks, and `signoff run --early` at each level, and ends with a line `N passed, N failed, N listed misses`. A step that fails as a listed miss has a row `ci:STEP` in `tests/pending`, with the lines that its log must hold; it still runs and prints its failure, and CI fails when an unlisted step fails, when a listed step fails in another way, or when a listed step passes. The one listed miss is the slice's floorplan check, whose utilization item fails against the 48% target (34.7%). In a fresh clone with an empty HOME at commit eacb718 (`CI_JOBS=4`, 52 minutes, on a build machine busy with routing) it ended `27 passed, 0 failed, 1 listed misses`.
