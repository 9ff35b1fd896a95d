Top: scan-port ties, hold at the unit's inputs and long strip nets, at global route
=====================================================================================

This record continues runs/r26 on the placed slice view and the routed, signed-off unit (views of runs/r23), from the flow at 68c2bc3. Every run is ``make grt-zeolite_imem NUM_CORES=3`` (placement or the tree onwards where its inputs changed), and the figures are the flow's own, from the lines ``route repair: after repair`` of each global-route log. Slack is in ps, setup at SS and hold at FF. Repeated runs of one input gave the same figures.

Scan outputs
------------

Synthesis drives each of the top's four tied scan outputs from a tie cell through a ``BUFx2``. The chain script removed only a tie that drove a port directly, so each buffer and its tie stayed behind, driving a dangling net still named ``scan_out[38]`` to ``scan_out[41]``, and the netlist writer took that net for the port (the two-driver short of runs/r18, which the final report has renamed since f5dda83). The chain script now removes a port's old net together with the ties, buffers and inverters behind it that drive nothing else. In the global route's database the nets named as a port but not on it fell from 4 to 0, tie cells from 16 to 12, and every one of the 6,953 signal ports meets only a buffer or an inverter. The log reads ``chains: scan_out[38] off its tie, 2 cells removed`` and ``chains: scan_out[38] buffered at its pin`` for each port. Sign-off's electrical check has not run on it.

Hold at the unit's inputs
-------------------------

With ``imem_adu`` in ``HOLD_REPAIR_PARTITIONS``, the tree and the global route met hold at the unit's inputs (-9.5 to +5.3 ps), but the tree put in 3,342 hold buffers against 2,002, 1,497 of them in the 6 um north strip against 164, and setup went from +5.0 to -20.1 ps. The worst path, ``byp_out[509]``, lost its M6 wire to M2 (270 um of M6 before, 173 um of M2 and 91 um of M6 after) beside the new buffers. None of the buffers stood over a partition. The list stays empty by default; it is now set in ``flow/zeolite_imem/zeolite_imem.mk`` and written with the settings of the tree and the global route, so that a list given on the command line rebuilds both stages.

Long strip nets
---------------

The main route chooses layers by resistance only for nets with negative slack, and it left 506 nets with at least 50 um of M2 in the strips (60.2 mm in all), many of them from one repeater to the pins of two slices 266 um apart. The repair's incremental route chooses by resistance for every net that it routes, but it routes again only nets whose pins moved: taking a pin off and back on changed nothing (515 marked, 506 left). The repair now makes each such net again, with the same name and pins, before its incremental route. 7 nets (0.9 mm) were left with long M2 runs; over the die, M2 guides fell from 128.0 to 69.6 mm and M6 rose from 750.2 to 836.3 mm, with 23,231 nets and 100,420 connections before and after.

===========================================  ==============  ==============  ==============  ==============
Figure                                       r26 (68c2bc3)   Chain fix       + unit listed   + strip nets
===========================================  ==============  ==============  ==============  ==============
Setup at SS, clk                             -12.1           +5.0            -20.1           +8.4
Setup TNS                                    -542.8          -523.6          -582.0          -523.6
Setup and slew violations                    8 and 615       6 and 611       11 and 652      6 and 603
Hold up to the partitions (FF)               +5.3            +3.7            +2.6            +4.0
Worst hold at the unit's inputs (FF)         -12.7           -9.5            +5.3            -9.5
Bypass registers from the mean, SS and FF    +31.0, +33.0    +32.6, +35.0    +32.6, +35.0    +32.6, +35.0
Strip nets with 50 um of M2 or more          n/a             506             526             7
Main route overflow                          0               0               0               0
===========================================  ==============  ==============  ==============  ==============

The chain fix ran placement again, and its gain in setup comes from that placement (8 cells fewer and new names), not from the chains. Hold violations over all endpoints rose from 1,617 to 1,831 with the strip nets, all at partition inputs, which the top leaves to the partitions; the worst at each slice (-209.2 to -227.3 ps against the placed view) and at the unit did not change. The reset bound stays at -136.3 ps.

Partition GDS
-------------

The top's GDS rule merges the partitions' final GDS and lets only the SRAMs stay empty cells. It had never run, because no routed top exists. A hand merge with the unit's GDS (the slice left empty for that check alone) placed the unit at (537.408, 55.872) um, and an XOR of each of its 78 cells against the unit's own GDS and the kit's found no difference. Without the slice's GDS the merge script reports ``LEF Cell 'imem_slice' has no matching GDS/OAS cell`` and exits with an error, but it writes its output first, so the rule now removes the last GDS before the merge and the merged file when the merge fails. No slice GDS exists yet, so the slice's part of the merge is unchecked.

Not run: no detailed route of the top, no final stage, no sign-off run, and the M6 and M7 use of the strips after the incremental route was not checked.
