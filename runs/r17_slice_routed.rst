Instruction slice to GDS, and the global router's rounds
========================================================

This record takes ``imem_slice`` from the global route of runs/r13_slice_m5_over_macros.rst (same netlist, floorplan, placement, clock tree and global route, built at 1bfcc93 and a055f2f) through a bounded detailed route, the timing ECO of runs/r16_adu_timing_eco.rst, fill, final report and GDS, and runs the whole sign-off on it. It then measures, on the same clock-tree database, how the number of the global router's congestion rounds changes its overflow.

Commands: ``make final-imem_slice NUM_CORES=12`` for the detailed route at commit 36db109 (``DETAILED_ROUTE_END_ITERATION = 1``: two passes), then ``make final-imem_slice NUM_CORES=10`` for the final stage at commit 4992743; ``signoff run signoff/imem_slice.toml -j 4 --record`` at 4992743 with signoff 1.6d.

Route and final stage
---------------------

=====================================  ==========================================
Stage                                  Figure
=====================================  ==========================================
Detailed route                         123,601 and 54,796 violations after passes 0 and 1, 58 minutes on 12 threads, 20.1 GB
Timing ECO                             setup -666.45 ps and hold -344.15 ps before (flow extraction); 613 endpoints within the window of -30 to +5 ps, 378 after six rounds; 4,090 cells to SLVT; the worst paths unchanged
Final report and GDS                   8 minutes on 10 threads; 36,129 cells, 2,874 taps, 51,659 fill cells
=====================================  ==========================================

The picture (``runs/img/imem_slice_routed.png``, the final report's own view with the router's markers as crosses) shows the markers in the band under the middle bank group and in the channels, and the horizontal wires that the router pushed over the macros west of channel 1.

Utilization by region of the final database (``scripts/slice_regions.tcl``, cells and taps by their centre, fill and decap left out), and the final report's congestion map (``runs/img/imem_slice_congestion.png``, the router's markers as crosses):

::

    region band        2367.8 um2 of cells in   6130.8 um2,  38.6%
    region channel0     800.1 um2 of cells in   1966.2 um2,  40.7%
    region channel1     791.8 um2 of cells in   1966.2 um2,  40.3%
    region channel2     512.4 um2 of cells in   1309.1 um2,  39.1%
    region above        534.6 um2 of cells in   1701.6 um2,  31.4%

No region is dense; what fails is the wiring between channels, which the macros block.

Sign-off
--------

The run used the pending rows of the previous pass, which still said that no final database existed, so every check that now passes failed on its stale row, and the rows were rewritten from this run (``signoff/pending``). The checks that failed on the design:

::

    SIGNOFF FAIL imem_slice (not signed off): 6 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, record; open: structure, routing, ir, drc, lvs, slack, clocks, electrical
    routing     51,143 router violations; 25 rule items fail (Short, Metal_Spacing, EolKeepOut, Cut_Short, corner spacing, M1 to M5); 469 shorts
    lvs         469 shorts: VDD to VSS to _00021_ to _00025_, alu_ctl[943] to alu_ctl[952], ...
    drc         2,763 violations in 10 rules (M4.AUX.3 688, M4.S.1 572, M4.S.2 995, M5.S.2 126, ...)
    slack       setup -652.4 ps (func, SS; 772 of 12,067 endpoints), hold -383.0 ps (SS) and -357.7 ps (FF), pulse width
    clocks      port skew 129.0 ps (at most 44.4), clock slew 662.6 ps at TT (at most 60) on 20 pins, skew 505.4 ps
    electrical  slew 849 pins over 0.32 ns at SS (worst 1.942 ns), capacitance 24 pins (worst 80.9 fF)
    ir          1.84% on VDD, 1.33% on VSS, at (140.0, 112.3) um
    structure   test_mode unread (now listed under [[allow]], as in the action-data unit)

The whole run was then repeated at commit 9990715 with the rewritten rows and ``test_mode`` under ``[[allow]]`` (``runs/excerpts/r17_imem_slice_signoff_rerun.txt``)::

    SIGNOFF OPEN imem_slice (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``bench``, ``coverage``, ``mutants``, ``design``, ``size`` and ``lock`` passed on their own in the first run, and every check with a stale row passed under it: the final netlist is equivalent to the RTL (``equiv``, ``rtl``), simulates (``gatesim``), and the grid, macros, placement, power, crossings, SDC and exceptions pass. Power is 45.2 mW, 37.9 mW of it in the twelve SRAMs.

The worst setup path (``runs/excerpts/r17_imem_slice_worst_setup.txt``) starts at a read register of lane 3 whose output drives 80.4 fF at 779 ps of slew, a wire that the route took round the macros, into an ``INVx1`` that then takes 763 ps. The worst hold paths run from SRAM read data to the read registers (``runs/excerpts/r17_imem_slice_worst_hold.txt``). Both have the causes given in runs/r13: the route's detours, no slew repair after the global route, and clock nets routed round the macros after the tree, which also raise the clock slew and skew.

Own scripts on the final database (``build/own``): utilization 38.7% of 12,925.4 um2 (5,006.6 um2 of cells and taps; fails against 48%; the die at 48% would be 29,280.2 um2 against 31,790.2 um2); SLVT 11.61% of cells (passes); scan shift through all eight chains (passes); four-state gate-level check of the final netlist (passes, 311 cycles); ECO rehearsal with the flow's SPEF and propagated clocks -540.0 ps (lane 0), -89.3, -59.4 and -317.4 ps on lanes 1 to 3 (fails; the paths start at SRAM read pins and share the detours above).

The global router's rounds
--------------------------

The flow's global route of r13 ran 20 congestion rounds and left 25,029 overflow. The same clock-tree database (``4_cts.odb``) was routed again by the flow's own global-route stage, in copies of the work folder, with the round count as the only change (``GLOBAL_ROUTE_ARGS`` in a copy of ``flow/common/global_route.tcl``):

=========  ========  ========  ========  ========  ==========  ==============
Rounds     M2        M3        M4        M5        Total       Route time
=========  ========  ========  ========  ========  ==========  ==============
2          2,397     2,164     11,205    1,327     17,093      0:44
5          797       1,483     7,011     1,106     10,397      3:44
10         618       1,634     3,970     1,055     7,277       7:23
20 (r13)   2,199     1,639     16,431    4,760     25,029      22:55
=========  ========  ========  ========  ========  ==========  ==============

The overflow is not monotonic in the rounds: after 20 rounds the layer assignment put more than four times the M4 overflow of 10 rounds. Ten rounds is the best measured and a third of the overflow that this route was built on. The detailed router's first pass on the 10-round guides (same stage, in the trial's work folder, 5 threads) left 59,475 violations against 123,601 on the 20-round guides; the trial was stopped after that pass, to give its cores to the top.

Another trial routed the same tree with 10 rounds in a session of its own and then ran the slew repair alone (``repair_design -slew_margin 10`` and an incremental route): with the global route's parasitics and propagated clocks, setup stood at -308.7 ps before the repair and after it (TNS -113.0 ns, then -110.1 ns; 232 buffers on 126 nets), against -704.7 ps after the 20-round route of r13. Hold stood at -316.6 ps at SS. The shorter detours halve the worst setup miss; the slew repair alone does not move it.

A further trial stripped all 4,133 hold buffers from the same database before a five-round route: 10,012 against 10,447 with them (``scripts/grt_trial.tcl``). The hold buffers are therefore not what congests the slice, though 2,461 of them stand in the 21 rows above the macros.

Not run or left open
--------------------

* The slice was not routed again with ten rounds in this pass: the top was built on this slice's views in the same hours, and a new slice would have needed the top rebuilt after it. The change for the next pass is ten congestion rounds, slew repair after the global route without the timing repair, and the router given more passes.
* The macro power per instance from this run's ``power`` report: 3.159 to 3.164 mW for each of the 12 SRAMs against the plan's 3 mW (``scripts/macro_power.sh --signoff``, fails, listed in ``tests/pending``).
