Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty, from a fresh STA session. Area is the standard-cell area, taps included, over the core less the macros. Overflow and DRC count are given once routing has run.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01_slice_size
     - imem_slice
     - 91f6160
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,342 cells at NSLOT 40
   * - r02_slice_place_repair
     - imem_slice (NSLOT 48)
     - a4af228
     - detailed placement
     - -49.5, then -28.1
     - -420.0, then -344.5
     - +11.5 (first run)
     - n/a
     - n/a
     - n/a
   * - r03_partitions_placed
     - imem_slice
     - 24d8f6a
     - detailed placement
     - 0 (+0.5)
     - 0
     - +9.2
     - n/a
     - n/a
     - 43.6%
   * - r03_partitions_placed
     - imem_adu
     - 24d8f6a
     - detailed placement
     - 0 (+64.6)
     - 0
     - +7.8
     - n/a
     - n/a
     - 49.7%
   * - r04_top_placed
     - zeolite_imem
     - 84bfd20
     - detailed placement
     - 0 (+2.9)
     - 0
     - +6.45
     - not measured
     - n/a
     - 15.1% outside the partitions
   * - r04_top_placed (scan flops)
     - zeolite_imem
     - 4e84f13
     - detailed placement
     - -33.4
     - -56.3
     - +11.6
     - not measured
     - n/a
     - 15.2% outside the partitions
   * - r05_partitions_routed
     - imem_slice
     - 5e089c8
     - global route (stopped)
     - -35.2 after the tree
     - -107.3
     - -1.6 SS, -18.6 FF
     - 64,599 (stopped)
     - n/a
     - n/a
   * - r05_partitions_routed
     - imem_adu
     - 5e089c8
     - global route
     - -14.2 after the tree
     - -54.2
     - +20.0 SS, +5.0 FF
     - 59
     - n/a
     - n/a
   * - r06_slice_group_regions
     - imem_slice
     - 2b32916 and a scratch hook
     - global placement (failed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r07_slice_register_anchors
     - imem_slice
     - 2b32916 and a scratch hook
     - global route (placement only)
     - -20.8
     - -20.8
     - +8.5
     - 321,164 (177,740 without anchors)
     - n/a
     - n/a
   * - r08_adu_routed
     - imem_adu
     - cb54401
     - GDS and a whole sign-off run (open: slew at 15 pins, IR 2.78%)
     - +6.2 (sign-off, routed)
     - 0
     - +19.7 SS, +2.6 FF (sign-off, routed)
     - 0
     - 0
     - 57.6%
   * - r09_top_routed
     - zeolite_imem
     - e7e14c3
     - clock tree (hold repair at its limit)
     - +9.2 placed, +4.6 after the tree
     - 0 placed
     - -149.2 after the tree
     - not run
     - n/a
     - 16.3% outside the partitions (placed)
   * - r10_slice_floorplan
     - imem_slice
     - scratch copies of 0bb3236 to dc3aaef
     - global route of thirteen trial placements
     - -25.1 (trial E1 only)
     - n/a
     - n/a
     - 66,308 best (trial x4), 261,256 worst
     - n/a
     - n/a
   * - r11_top_routed
     - zeolite_imem
     - 3e93c6b
     - global route (no rip-up round, not converged)
     - +2.0 placed, -83.5 after the tree
     - 0 placed, -402.5 after the tree
     - -30.7 SS, -121.1 FF after the tree (-0.3 and -12.9 outside partition inputs)
     - 297,453
     - not run
     - 15.3% outside the partitions (placed)
   * - r12_slice_routed
     - imem_slice
     - d3af8c5
     - detailed route, stopped in its second iteration (172,588 violations after the first)
     - -51.2 after the tree
     - -144.6 after the tree
     - -21.5 after the tree
     - 88,546
     - 172,588 (router)
     - 34.0% placed
   * - r13_slice_m5_over_macros
     - imem_slice
     - a055f2f
     - detailed route, left in its fourth pass (52,111 violations after the third)
     - -32.3 after the tree; -704.7 with global-route parasitics
     - -64.2 after the tree
     - -20.8 after the tree
     - 25,029 (trial on the same placement: 73,806 before the fix, 8,911 after)
     - 52,111 (router, pass 2)
     - 34.7% placed
   * - r14_adu_routed
     - imem_adu
     - 0629aa3 (sign-off at 99eb265)
     - GDS, whole sign-off run
     - -0.15 (one scan output, SS)
     - -0.15
     - +2.1 FF
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 57.3% routed
   * - r15_top_global_route
     - zeolite_imem
     - 80648bc
     - global route on placed views, stopped in round 21
     - -75.4 after the tree
     - n/a
     - -166.9 FF after the tree
     - about 14,000 (rounds 15 and 20)
     - not run
     - n/a
   * - r16_adu_timing_eco
     - imem_adu
     - 4992743 (route of 0629aa3)
     - GDS after the timing ECO, whole sign-off run (OPEN: IR only)
     - +5.5 (sign-off)
     - 0
     - +2.1 FF
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 57.3% routed
   * - r17_slice_routed
     - imem_slice
     - 4992743 (route of a055f2f and 36db109)
     - GDS after two router passes, whole sign-off run
     - -652.4 (sign-off)
     - -158,600 (772 endpoints)
     - -383.0 SS, -357.7 FF
     - 25,029 (10 rounds on the same tree: 7,277)
     - 54,796 (router), 51,143 and 2,763 (sign-off routing and DRC)
     - 38.7% routed
   * - r18_top_routed
     - zeolite_imem
     - f5dda83
     - GDS after two router passes on views of the routed partitions, whole sign-off run, flat timing
     - -292.0 at byp_out, -235.1 inside (sign-off); -649.9 flat
     - -43,130 (output paths), -15,530 (register paths)
     - -184.4 FF (sign-off); -383.0 SS flat
     - 15,866
     - 10,926 (router)
     - n/a
   * - r19_slice_floorplan
     - imem_slice
     - c959906 to 56f641f
     - placement, clock tree and global route of six trials of the new layout; no detailed route
     - -99.1 to -120.7 after the tree
     - -153.0 to -706.7
     - -8.8 to -13.8 after the tree (3,473 to 6,850 hold buffers)
     - 21,964 to 41,848 (flow's route, round 5); 35,369 to 93,941 (grt trial)
     - n/a
     - band 43 to 65%, channels 23 to 53%
   * - r20_adu_routed
     - imem_adu
     - c959906, aa35679 and 19b6e85
     - GDS, whole sign-off run: SIGNOFF PASS (second build)
     - +14.8, then +10.8
     - 0
     - +0.03, then +0.45 FF
     - 0
     - 0
     - 52.3%
   * - r21_slice_band
     - imem_slice
     - c959906 to 6c797c4
     - band demand per cut; layouts 2 and 3 at the outline, then a band of 41.6 um (steps A1 to A4), each judged at global route
     - -75.0 after the tree (A4), -211.4 after the hub buffers
     - -374.9, then -1,620.7
     - -2.9, then -10.0
     - 16,123 to 6,036 (flow's route, round 5)
     - n/a
     - 29.3% placed
   * - r22_slice_mouths
     - imem_slice
     - 19c5342 to 5a5d1aa
     - A4 rebuilt; channel mouths open (Y) and write fences spread (Z), judged at global route; detailed-route trial of Y
     - -169.5 after the global route's repair (Y, a scan input)
     - -397.8 (Y)
     - -43.9 at the global route (Y)
     - 1,588 (Y), 1,006 (Z) and 1,349 (5a5d1aa) after 10 rounds
     - 16,210 router violations after 2 passes (5a5d1aa, stopped)
     - 29.3% placed
   * - r23_adu_rebuilt
     - imem_adu
     - bcc6dbe (flow), 5a5d1aa (sign-off)
     - GDS, whole sign-off run: SIGNOFF PASS
     - +10.8
     - 0
     - +0.45 FF
     - 0
     - 0
     - 52.3%
   * - r24_top_bypass
     - zeolite_imem
     - 19c5342 with the changes of 57fc181
     - global route and its repair on placed partition views
     - -19.3 before the repair, -381.9 after
     - -571.7, then -1,011.5
     - -228.6 FF (partition inputs left to placed views)
     - 667 to 0
     - n/a
     - n/a
   * - r25_slice_port_chains
     - imem_slice
     - b2586e7 (port chains); the supply-via trials are not in the flow
     - global route and repair; detailed route (see the record for its passes)
     - -126.65 after the repair
     - -570.9
     - -43.22 FF at the repair's end
     - 2,699 to 1,443 after the repair
     - see the record
     - n/a
   * - r26_top_route_repair
     - zeolite_imem
     - 4c4b005 (from a21f005), then 68c2bc3
     - global route and its repair on the placed slice and the routed unit
     - -77.5 before the repair, -63.4 after; -12.1 at 68c2bc3
     - -642.9, then -573.6; -542.8
     - +5.2 FF up to the partitions' inputs, -243.2 at them
     - 0
     - n/a
     - n/a
   * - r27_slice_pin_corners
     - imem_slice
     - trials on the flow of 2619cf2 (R1, R2, G1, W2, W3, W4, not in the flow); b2586e7 for the detailed route
     - global route (W2, W4 with their repair), detailed route of W2 to pass 2 and of W4 to pass 11; the committed flow's detailed route to pass 8
     - -170.43 (W2, after the repair)
     - -350.96 (W2)
     - -17.76 FF (W2)
     - 256 (W4), 914 (W2), 1,349 (b2586e7), before the repair
     - 1,033 after pass 11 (W4), 22,624 after pass 2 (W2), 3,596 after pass 8 (b2586e7), router
     - n/a
   * - r28_top_strip_nets
     - zeolite_imem
     - 68c2bc3 with the changes of the commit that adds this record
     - global route and its repair on the placed slice and the routed unit
     - +8.4
     - -523.6
     - +4.0 FF up to the partitions' inputs
     - 0
     - n/a
     - n/a
   * - r30_top_wide
     - zeolite_imem
     - ab758e7 (top files unchanged to a3afc19)
     - global route and its repair on the placed wide-channel slice and the routed unit, die 1,194.912 um wide
     - -216.5 (reset bound on placed views), -62.5 on functional paths
     - n/a
     - +5.1 FF up to the partitions' inputs, -157.1 at them
     - 0
     - n/a
     - n/a
   * - r29_slice_wide_route
     - imem_slice
     - 9c1ff36 (slice flow as at 680f2be), from scratch on a new build machine
     - global route (repeats r27's W4), detailed route to its end (33 passes)
     - -167.075 after the global route's repair
     - -362.5 after the global route's repair
     - -77.877 SS after the global route's repair
     - 256 before the repair, 212 after
     - 478 after pass 32, router
     - n/a
   * - r31_slice_field_strips
     - imem_slice
     - 66d0833 (tree of c11055f)
     - global route; detailed route stopped after pass 7
     - -195.602 after the global route's repair
     - -407.6 after the global route's repair
     - -53.39 SS after the global route's repair
     - 447 before the repair
     - 6,929 after pass 7, router
     - n/a
   * - r32_slice_wide_channels
     - imem_slice (298.026 x 135.81 um)
     - c93b900, built from scratch
     - routed, hold ECO, GDS, whole sign-off run
     - -39.6 (sign-off, SS)
     - -444.5 (sign-off, 48 endpoints)
     - -10.7 SS, -0.17 FF (sign-off)
     - 25 before the repair
     - 3 router markers after 33 passes and after the hold ECO
     - 21.8% placed (own check)
   * - r33_top_repeater_reach
     - zeolite_imem (1,324.188 x 146.14 um)
     - see the record (repeater limit 400 um)
     - global route and its repair on the views of runs/r32
     - -34.9 after the global route's repair
     - -34.9
     - +4.8 FF up to the partitions' inputs, -91.6 at them
     - 0 (565 before)
     - n/a
     - n/a
   * - r34_slice_eco_rehearsal
     - imem_slice (parity-squash ECO on the routed slice of r32)
     - be6d7ba, on a copy of r32's final database
     - ECO placed and routed, final report, GDS, whole sign-off run of ``imem_slice_eco``
     - -57.9 (sign-off, SS), -12.7 through the squash gates (own check)
     - -447.9 (sign-off, 47 endpoints)
     - -11.0 SS, -1.03 FF (sign-off, functional mode)
     - n/a (incremental route of 38 nets)
     - 2 router markers after 63 passes
     - 16 cells added, 4 removed, 0 moved
   * - r35_slice_route_eco
     - imem_slice (298.026 x 135.81 um)
     - cdd9ed1 to this record's commit, on the route of r32
     - hold ECO with clock-leaf and marker-net edits, late supply band, GDS, whole sign-off run (run b)
     - -38.4 (sign-off, SS)
     - 50 endpoints
     - -12.3 SS, -7.5 FF (sign-off)
     - n/a
     - 3 router markers (net10235)
     - IR 0.88%, clock-pin slew 54.4 ps
   * - r36_top_routed
     - zeolite_imem (1,324.188 x 146.14 um)
     - cdd9ed1
     - routed clean (0 markers), final, GDS with the partitions, whole sign-off run
     - -108.4 at byp_out (sign-off, SS)
     - 119 endpoints
     - -196.5 SS at the slices' scan inputs
     - 0
     - 0 router markers; 1,048 M6.W.2 in the GDS
     - IR 3.59%
