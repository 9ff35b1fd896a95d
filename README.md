# Zeolite-IMEM

Zeolite-IMEM is the action instruction memory and decode unit of one match-action stage of a switch pipeline. Each cycle it takes up to four table results from the match block on its north edge, corrects their action data, reads the instructions that they address from 48 SRAM macros, merges the four lanes slot by slot, and drives 32 bits of controls to each of 160 container ALUs on its south edge, six cycles after the result arrived. It also carries the pipeline's 512-bit metadata bypass bus from west to east in exactly two cycles. It is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks, for 1.125 GHz at SS, 0.63 V, 100 C.

![Placed top: four slices along the south edge, the action-data unit in the middle, bypass stages in the channels](runs/img/zeolite_imem_placed.png)

The design has three levels: the top `zeolite_imem`, the action-data unit `imem_adu` (one partition) and the instruction slice `imem_slice` (one partition, placed four times, twelve `fakeram7_64x256` each). The specification is in `doc/`: the function in `doc/specification.rst`, every port and register in `doc/interface.rst`, the floorplan and its derivations in `doc/floorplan.rst`, the partitions' port budgets in `doc/budgets.rst`, the review of the plan in `doc/design_review.rst` and the testbench in `doc/verification.rst`.

## Status

The design is at its trial netlist: full RTL, reference model and testbench, constraints by level and mode, and every level placed at 0.888 ns. **Nothing is signed off.** The sign-off command (`signoff`, installed on the build machine) is the project's sign-off, and only its SIGNOFF PASS counts. Figures below come from the runs named, at commit 24d8f6a unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk` at SS, 5% OCV, 27 ps uncertainty | 0.888 ns | placed, ideal clocks: slice +0.5 ps, adu +64.6 ps (24d8f6a); top -33.4 ps with scan flops, +2.9 ps before (4e84f13, 84bfd20) | runs/r03_partitions_placed.rst, runs/r04_top_placed.rst |
| ALU operations a cycle | at least 160 | 160 of 160 slots (`bench_alu_ops_per_cycle`) | signoff bench in CI, commit 0bb3236 |
| Latency, table result to `alu_ctl` | at most 6 cycles | 6 | signoff bench in CI, commit 0bb3236 |
| Bypass, `byp_in` to `byp_out` | exactly 2 cycles | 2 | signoff bench in CI, commit 0bb3236 |
| Slice size | 24,000 cells planned | 28,849 at synthesis with NSLOT 40 | runs/r01_slice_size.rst |
| Action-data unit size | 20,000 cells planned | 21,875 at synthesis | doc/specification.rst, Size |
| Utilization, slice | 48% | 43.6% placed | runs/r03_partitions_placed.rst |
| Utilization, action-data unit | 52% | 49.7% placed | runs/r03_partitions_placed.rst |
| SLVT share | at most 28% | slice 3 cells, adu 0 (placed) | runs/r03_partitions_placed.rst |
| Scan chains | at most about 650 flops | slice 8 of at most 587, adu 6 of at most 589 | runs/r03_partitions_placed.rst |
| Channels between partitions | at most 12 um | 10.152 to 10.314 um (top floorplan) | doc/floorplan.rst |
| Static IR drop | 1% a partition, 2% the top | not run | |
| Hold at SS and FF | no violation | placed, ideal clocks, SS only: slice +9.2 ps, adu +7.8 ps, top +11.6 ps | runs/r03, runs/r04 |

What is closed: the function checks `lock`, `design`, `bench`, `coverage` and `mutants` at every level (mutants at commit 8aa890e: slice 30 of 30 and 20 of 20, adu 30 and 20, top 29 and 16); the size check and the gate-level runs on the synthesized slice; the project's four-state reset check on the RTL (`make xcheck`, which fails on its bad input in CI); the scan shift simulation through every chain of both placed partitions (`scripts/scan_shift_sim.sh`, slice 8 of 8 and adu 6 of 6 chains, which fails on its broken copy in CI); the early sign-off run (`--early`) on both placed partitions and the placed top.

What is open: the routing of the partitions, and everything after it (GDS, extraction, timing at every corner, power, IR, DRC and LVS), which the first full pass takes on. Both partitions have a clock tree (slice -35.2 ps setup and -18.6 ps hold at FF after it, adu -14.2 ps), but neither routes yet: the slice's global route overflows by about 65,000 over its macros, because only M5 crosses a macro and the placer spreads each bank group's merge logic over the other channels, and the adu's by 59 in its north-west corner (runs/r05_partitions_routed.rst). Holding each group's registers in its channel by placement regions failed in global placement (runs/r06_slice_group_regions.rst), and holding the S1 and `alu_ctl` registers at their pins raised the overflow from 177,740 to 321,164 (runs/r07_slice_register_anchors.rst): the merge logic stays in the south band, where the plan's ALU order puts every group's outputs across its neighbours' macro columns. Also open: the top's `scan_en` buffer tree, the top's chains by location, and the M6 usage over `u_slice1`, whose global route estimate did not converge in the time it was given. Each open item of the sign-off command is listed in `signoff/pending`.

## Building

You need the build machine's tools: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and the `signoff` command. Every result is rebuilt from the committed files into `build/`, and a stage is redone only when the content of its inputs changes.

| Command | Result |
|---|---|
| `make place` | Both partitions synthesized, floorplanned and placed |
| `make place-zeolite_imem` | The top placed with the partitions as blocks |
| `make report-imem_slice` | Timing of the placed slice at SS (likewise for each level) |
| `make check-imem_slice` | The floorplan and scan check of the placed slice |
| `make xcheck` | The four-state reset check of the RTL in Icarus |
| `make ci` | The checks of continuous integration (the test command) |

The test command is `make ci`. It runs `signoff run --only lock,design,bench,mutants` at each level, the four-state reset check, the partitions' flow through placement and the top's synthesis, the floorplan check and the scan shift simulation of each placed partition, a failing case for each of the project's own checks, and `signoff run --early` at each level, and ends with a line `N passed, N failed`. From an empty build folder it took 45 minutes with `CI_JOBS=4` and ended `16 passed, 0 failed` at commit 0bb3236 (run on the build machine in a fresh clone with an empty HOME). Later commits change only documents and run records.
