# Zeolite-IMEM

Zeolite-IMEM is the action instruction memory and decode unit of one match-action stage of a switch pipeline. Each cycle it takes up to four table results from the match block on its north edge, corrects their action data, reads the instructions that they address from 48 SRAM macros, merges the four lanes slot by slot, and drives 32 bits of controls to each of 160 container ALUs on its south edge, six cycles after the result arrived. It also carries the pipeline's 512-bit metadata bypass bus from west to east in exactly two cycles. It is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for 1.125 GHz at SS, 0.63 V, 100 C.

![Placed top on its 1,194.912 um outline of 265.95 um slices (runs/r24): four slices along the south edge, the action-data unit in the middle, bypass stages in the channels](runs/img/zeolite_imem_placed.png)

![Routed action-data unit](runs/img/imem_adu_routed.png)

![Routed instruction slice, channels of 39.0, 39.0 and 20.0 um (runs/r32): macros grey, flip-flops dark blue, other cells light blue](runs/img/imem_slice_r32_routed.png)

The design has three levels: the top `zeolite_imem`, the action-data unit `imem_adu` (one partition) and the instruction slice `imem_slice` (one partition, placed four times, twelve `fakeram7_64x256` each). The specification is in `doc/`: the function in `doc/specification.rst`, every port and register in `doc/interface.rst`, the floorplan and its derivations in `doc/floorplan.rst`, the partitions' port budgets in `doc/budgets.rst`, the review of the plan in `doc/design_review.rst` and the testbench in `doc/verification.rst`.

## Status

**Latest runs (commit 9c9b13d, signoff 1.6d).** The top is routed clean on its 1,324.188 x 146.14 um outline for the first time (0 router markers, runs/r36). Its whole sign-off run gives SIGNOFF FAIL only on two stale pending rows, removed at 9c9b13d, because routing and LVS now pass. It is open on slew (352 pins, mostly the bypass strip repeaters), output setup at `byp_out` (-108.4 ps), hold at the slices' scan inputs (-196.5 ps at SS), port skew (63.6 ps), clock slew (70.8 ps), IR (3.59%), 1,048 M6.W.2 markers and the die-area goal. The slice's route ECO (runs/r35, run b) passes IR (0.88%) and clock-pin slew (54.4 ps). It is still open on 3 markers and 1 LVS short on `net10235`, setup -38.4 ps, hold -12.3 ps at SS, port skew 78.7 ps, 12 slew pins and the die-area goal. The parity-squash ECO was rehearsed on the slice of runs/r32 (runs/r34). It added 16 cells and removed 4, and frozen and LVS pass, but E4 to E5 misses by 12.7 ps. CI was not run on 9c9b13d. The table below still gives the earlier figures where no newer run replaces them.

The design is in its closure pass: every level reached GDS and a whole sign-off run in the first full pass, and this pass burns the violations down by class on a revised plan. **The action-data unit is signed off (SIGNOFF PASS, runs/r23_adu_rebuilt.rst); the instruction slice and the top are not.** The sign-off command (`signoff`, installed on the build machine) is the project's sign-off, and only its SIGNOFF PASS counts.

**RTL freeze.** The RTL under `rtl/` was frozen at commit 88d6572. It has changed twice since. At edcbeb0 each bank of the slice holds its write buffer, write address and decoded commit once for each macro row, so that each copy can stand beside its row's write pins (finding V2 of the Design review chapter), with the same function at the ports. At 94fd119 the top's register-port handshake keeps its state through a core reset, so that each transfer is made exactly once across a reset of either domain (Interface chapter, section Core reset). This changes only the top's own logic, and the slice and the unit keep their layouts. The bench, coverage and mutant runs pass on it at every level.

**Two revisions.** The base revision is the RTL in `rtl/`. The parity-squash revision, which squashes a lane that fails parity in the same cycle and records the squash in `st_flags[7:4]`, is the patch `eco/parity_squash.patch` to the frozen RTL, model and bench, applied to a copy by `make eco-rtl`. Its function checks pass (`signoff/imem_slice_eco.toml`, `signoff/zeolite_imem_eco.toml`, with `--only design,bench,coverage,mutants`), and the bench gives latency 6 and bypass 2 on it. The base revision already holds the four squash-flag registers, with their clears and a set input tied to 0, because constant `st_flags[7:4]` outputs gave the slice's timing view no arc for those pins and left the top's capture registers unconstrained. The ECO therefore adds no flip-flop, only the set logic and the squash term at each lane's E5 valid register. The ECO on the routed database has not run, because the base slice is not signed off.

**Outlines.** The outlines at RTL freeze are now goals of the locked limits: `imem_slice` at most 29,281 um2, `imem_adu` at most 6,738 um2, `zeolite_imem` at most 146,000 um2. Three layouts of the slice at 29,233 um2 overflowed every global route (runs/r19, runs/r21), because the band between the macro rows needs about twice the horizontal tracks that 20 um give, and at 36,119 um2 (channels of 25.0, 25.0 and 16.0 um) no detailed route converged (runs/r29, runs/r31). The flow now draws the slice at 298.026 x 135.81 um (40,475 um2, 138% of its goal) with a band of 41.6 um and channels of 39.0, 39.0 and 20.0 um (runs/r32), and the top at 1,324.188 x 146.14 um (193,517 um2); both goals stay open. The unit is drawn at 6,737 um2.

Where each level stands, with the run that made each figure. Figures come from the runs named, at the commits that their records give (signoff 1.6d); the newest are from runs/r32 (slice, the flow of c93b900 built from scratch on a new build machine), runs/r30 (top, ab758e7) and the unit's repeats of runs/r23 at 9c1ff36 and, on the new build machine, at 08492aa.

| Level | Reached | Sign-off | Run |
|---|---|---|---|
| `imem_adu` | GDS at 79.974 x 84.24 um (6,737 um2), 0 global-route overflow, 0 router violations after 7 passes | whole run at 5a5d1aa, and again from scratch on new build machines at 9c1ff36 and 08492aa: **SIGNOFF PASS**, 28 checks pass; setup +10.8 ps, hold +0.45 ps at FF, IR 0.46% and 0.50%, DRC 0; own utilization, SLVT, four-state and scan-shift checks pass | runs/r23_adu_rebuilt.rst, runs/r32_slice_wide_channels.rst |
| `imem_slice` | GDS at 298.026 x 135.81 um (40,475 um2), channels of 39.0, 39.0 and 20.0 um: global route 25 overflow, detailed route from 28,720 violations to 3 after its 33 passes, hold ECO (1,008 buffers) and its route back to the same 3 markers on two nets at lane 0's lower macros, timing ECO, GDS (runs/r32). At 25.0, 25.0 and 16.0 um no route converged (478 at best, runs/r29, runs/r31) | whole run at 2ac8d9c on the build of c93b900 (signoff 1.6d): **SIGNOFF OPEN**, not signed off, 21 checks pass, DRC passes; open on routing (3 markers), LVS (1 short), slack (setup -39.6 ps at SS, hold -10.7 ps at SS and -0.17 ps at FF), clocks (port skew 78.7 ps, clock slew 91.0 ps at TT), electrical (14 slew pins), IR (1.20%) and the die-area goal | runs/r32_slice_wide_channels.rst, runs/r29_slice_wide_route.rst, runs/r17_slice_routed.rst |
| `zeolite_imem` | On the placed slice and the routed unit: global route with 0 overflow; after the repair on the global route setup at SS is +8.4 ps, hold up to the partitions' inputs +4.0 ps at FF, bypass registers within 35.0 ps of the mean against 44.4; long strip nets no longer run on M2 (506 to 7); no detailed route | last whole run on the first-pass outline, at f5dda83: FAIL, 21 checks pass | runs/r28_top_strip_nets.rst, runs/r26_top_route_repair.rst, runs/r18_top_routed.rst |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 5% OCV, 27 ps uncertainty | 0.888 ns | adu +10.8 ps (sign-off); slice -39.6 ps (sign-off, runs/r32, st_perr[1] from an SRAM through the parity tree); top -235.1 ps and -292.0 ps at byp_out (sign-off, first pass); flat -649.9 ps (first pass) | runs/r17 to r20, runs/r32 |
| Hold at SS and FF | no violation | adu +0.45 ps at FF (sign-off); slice -10.7 ps at SS (one scan head) and -0.17 ps at FF (2 endpoints) after the hold ECO (sign-off, runs/r32); top -184.4 ps at FF (first pass) | runs/r18 to r20, runs/r32 |
| ALU operations a cycle | at least 160 | 160 of 160 slots (`bench_alu_ops_per_cycle`) | signoff bench |
| Latency, table result to `alu_ctl` | at most 6 cycles | 6 in both revisions (`scripts/bench_latency.sh`) | signoff bench |
| Bypass, `byp_in` to `byp_out` | exactly 2 cycles | 2 in both revisions | signoff bench |
| Die area | slice 29,281, unit 6,738, top 146,000 um2 | drawn 40,475, 6,737 and 193,517 um2; routed for the unit and the slice | Floorplan chapter, runs/r32 |
| Utilization, slice | 48% | 21.8% placed on the 298.026 um slice (`check-imem_slice`); 38.7% routed on the first-pass layout | runs/r17, runs/r32 |
| Utilization, action-data unit | 52% | 52.3% routed, within 2 points | `scripts/odb_check.sh utilization`, runs/r20_adu_routed.rst |
| SLVT share | at most 28% | adu 0.32%, slice 11.61% and top 0.22% (first pass) | `scripts/odb_check.sh slvt_share` |
| Scan chains | at most about 650 flops | slice 8 of at most 672, adu 6, top 3 of at most 512 and 1 of 82; shift simulation passes through every chain of the routed unit | floorplan check, `scripts/scan_shift_sim.sh` |
| Channels between partitions | at most 12 um | 10.152 to 10.314 um on the first-pass top | `scripts/odb_check.sh channels` |
| M6 over the partitions | no overflow | 11,488 M6 overflow on the first-pass top; the router kept 3 of 9 M6 tracks a gcell over every partition (a layer over a macro that obstructs the layer below is halved); with the partitions' views free of M5 and the top's own M5 obstructions it keeps 7.86 on a reduced top | `scripts/odb_check.sh m6_columns`, runs/r18 |
| Static IR drop | 1% a partition, 2% the top | adu 0.46% on VDD and 0.50% on VSS; slice 1.20% on VDD and 1.11% on VSS (runs/r32); top 6.09% on VDD and 7.06% on VSS (first pass) | sign-off `ir` |
| SRAM power for IR analysis | 3 mW a macro | every SRAM charged 3.159 to 3.164 mW in the slice's IR run, at least the budget | `scripts/macro_power.sh`, runs/r17 |
| Parity-squash ECO rehearsal (E4 to E5 through the new gate) | no negative slack | -540.0 ps on the first-pass routed slice, on its own detours; +36.2 ps on the placed slice | `scripts/eco_rehearsal.tcl`, runs/r17 |

What is closed: the function checks `lock`, `design`, `bench`, `coverage` and `mutants` at every level in both revisions (coverage at least 90% of lines and branches, in CI); every check of the action-data unit's whole sign-off run (SIGNOFF PASS), its utilization, SLVT share, scan shift and four-state checks; in the slice's whole run on its wide-channel route (runs/r32) the equivalence of its final netlist to the RTL, gate-level simulation, grid, macros, placement, power, crossings, corners, parasitics, SDC, exceptions and DRC; the four-state reset check of the RTL and the gate-level four-state check; the reset fan-out check; the scan shift simulation; the early sign-off run on every level; latency and bypass from the bench; the macro power that the IR runs charge.

What is open, each with its row in `signoff/pending` (the sign-off command's checks) or `tests/pending` (the project's own checks and CI steps):

* The slice does not route clean, and not at its outline. Three layouts at 29,233 um2 overflowed every global route (runs/r19, runs/r21); at 36,119 um2 (channels of 25.0, 25.0 and 16.0 um) the read registers and parity trees filled the channels' mouths to 72 to 97% and no detailed route converged (478 at best, runs/r29; 6,929 after pass 7 with strips beside the read-pin fields, runs/r31). The flow now draws the slice at 298.026 x 135.81 um (40,475 um2, 138% of the goal) with channels of 39.0, 39.0 and 20.0 um: the global route ends at 25 overflow (33.0, 33.0 and 18.0 um left 143), the detailed route at 3 markers after its 33 passes in 58 minutes, and the hold ECO's route at the same 3, on two nets (`net938`, `net10235`) at the channel edge of lane 0's lower macros, one of them a short to VDD that LVS also reports (runs/r32). Routing those two nets again from scratch left 6 on them. The mouths still hold merge cells (channel 0's lower mouth at 77% cell area); moving them to the band after global placement lowered that mouth to 65%, but its global route ended at 37 overflow, and it was not routed.
* Timing, clocks and power of the routed slice (runs/r32): setup -39.6 ps at SS over 48 endpoints, from lane 1's bank-2 SRAM through the parity tree and four channel hubs to `st_perr[1]`; hold -10.7 ps at SS at one chain's head (a write register, clocked about 80 ps after the ports' mean, behind `scan_in[4]`, whose own net the hold ECO leaves alone since its buffers on port nets crossed the upper macros on M4) and -0.17 ps at FF on two endpoints; port skew 78.7 ps at SS against 44.4 ps, because the write registers capture `iw_wdata` at the ports and are clocked `WRITE_CLOCK_LAG` (80 ps) late for hold at the SRAMs' data inputs, so the lag and the port-skew limit cannot both hold without a register stage or hold buffers at the SRAMs; clock slew 91.0 ps at TT on 9 read-register clock pins of lane 0; 14 signal and clock-buffer pins over the 0.32 ns slew limit, with no repair after the hold ECO; IR 1.20% and 1.11% against 1% in group 2's upper channel.
* The top has been routed globally only on the placed slice view of the 265.95 um slice (0 overflow, runs/r28). It is now drawn at 1,324.188 um for the 298.026 um slice, with channels of 10.314 to 10.422 um; on the routed slice's views its global route ends at 565 overflow (M6 305, M4 140, M2 106), with setup -71.4 ps and hold -23.1 ps without the partitions' inputs after the repair (runs/r32), and it has not been routed in detail. Setup at SS is +8.4 ps after the repair; the reset bound misses by 136 ps because the top's insertion delay follows the placed slices' clock load. Its detailed route, the merge of the slices' GDS into its own, IR and flat timing wait for routed slices. Hold at the partitions' inputs is left to the partitions (listing the unit met it at global route but cost 25 ps of setup).
* The action-data unit's hold at FF is thin (+0.45 ps).
* The ECO on the routed slice and both revisions' hand-off views wait for a signed-off slice and top. `make handoff` and the pin-order listing exist and fail today on the missing and stale views, as they should.

Every figure names its run, and each run record names its commit.

## Building

You need the build machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and the `signoff` command. Every result is rebuilt from the committed files into `build/`, and a stage is redone only when the content of its inputs changes.

| Command | Result |
|---|---|
| `make place` | Both partitions synthesized, floorplanned and placed |
| `make final-imem_slice`, `make final-imem_adu` | A partition through clock tree, global and detailed route, the slice's hold ECO on the routed database (`flow/common/hold_eco.tcl`: the scan-tails edit, hold repair at FF from the route's own extraction with the placement fences removed and the ports' own nets left alone, new buffers placed with every other cell locked and their nets routed again), fill after the read-field strips' blockages are removed (`flow/imem_slice/fill_pre.tcl`), the timing ECO on the routed database (`flow/common/eco_timing.tcl`: LVT to SLVT cells of the same footprint on setup paths that miss by at most 30 ps or lie within 5 ps of a miss) and GDS |
| `make abstracts-zeolite_imem` | LEF, Liberty (one corner a session) and netlist views of each partition, from its routed database where it has one |
| `make final-zeolite_imem` | The top through the same stages, with the partitions as blocks |
| `make report-imem_slice` | Timing of the placed slice at SS (likewise for each level) |
| `make check-imem_slice` | The floorplan and scan check of the placed slice |
| `make xcheck` | The four-state reset check of the RTL in Icarus |
| `make signoff` | Every level from a clean checkout to GDS, `signoff run` on each, then the project's own scripts (outside CI), then the parity-squash revision: `make eco-rtl`, the ECO on the routed slice (which fails until the base slice passes sign-off), a whole `signoff run` of both of its configurations, and latency and bypass from its bench |
| `make signoff-eco` | The parity-squash revision's steps of `make signoff` alone, with their summary in `build/signoff_eco` |
| `make eco-rtl` | The parity-squash revision's RTL, model and bench, patched in a copy (`build/eco/src`) |
| `make handoff` | Each level's views with a manifest of commit and checksums, and the top's pin order (`build/handoff/base`); fails on a missing or stale view |
| `make ci` | The checks of continuous integration (the test command) |

The project's own scripts cover what `signoff` does not measure: flat timing across the hierarchy (`scripts/flat_timing.sh`), utilization, SLVT share, channel widths, M6 tracks over `u_slice1` and M6 use by gcell column (`scripts/odb_check.sh`), the top's pin order (`scripts/pin_order.tcl`), latency and bypass from the bench (`scripts/bench_latency.sh`), SRAM power per instance (`scripts/macro_power.sh`), the four-state gate-level check (`scripts/gate_xcheck.sh`), the scan shift simulation (`scripts/scan_shift_sim.sh`) and the parity-squash ECO rehearsal (`scripts/eco_rehearsal.tcl`). Each is seen to fail on a bad input; the Verification chapter lists them. The slice's channel-mouth cuts (`scripts/channel_cuts.tcl`), clock arrival by sink group (`scripts/clock_groups.tcl`), congestion map (`scripts/congestion_map.py`), markers by region (`scripts/slice_markers.py`) and router markers over the placed picture (`scripts/marker_map.py`) are reports for layout decisions.

The test command is `make ci`. It runs `signoff run --only lock,design,bench,coverage,mutants` at each level and, after `make eco-rtl`, on both configurations of the parity-squash revision (`signoff/imem_slice_eco.toml`, `signoff/zeolite_imem_eco.toml`), the four-state reset check and the reset fan-out check, the partitions' flow through placement and the top's synthesis, the floorplan check and the scan shift simulation of each placed partition, the gate-level four-state check of each synthesized netlist, a failing case for each of the project's own checks and for `make eco-rtl` (a copy of the patch with one context line changed, which must not apply), and `signoff run --early` at each level, in six lanes side by side, and ends with a line `N passed, N failed, N listed misses`. A step that fails as a listed miss has a row `ci:STEP` in `tests/pending`, with the lines that its log must hold; it still runs and prints its failure, and CI fails when an unlisted step fails, when a listed step fails in another way, or when a listed step passes. The one listed miss is the slice's floorplan check, whose eight chains hold 671 or 672 flops against about 650 since the per-row write registers, and whose placed utilization (21.8%) lies below the check's lower bound since the band was raised. In a fresh clone of 6c834e9 with an empty home folder (`.ci/run`, `CI_JOBS=2`, while the slice's hold ECO routed on 6 threads) it ended `34 passed, 0 failed, 1 listed misses` in 19.1 minutes; in a clone of 45891ac with the revision's steps added (`CI_JOBS=2`, at a machine load of 17 to 22 on 15 cores) the revision's function checks took 361 s for the slice and 754 s for the top.
