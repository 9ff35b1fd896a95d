Top: repeater reach and the strips' overflow
============================================

The top on the 1,324.188 um outline (runs/r32, last section) ended its global route at 565 overflow. This run finds where it lay and removes its cause. Command: ``make grt-zeolite_imem NUM_CORES=6`` from the flow of this record's commit, with the partition views of runs/r32 (routed slice, routed unit) unchanged; the stages from placement on ran again.

Where the overflow lay
----------------------

The congestion report of the run of runs/r32 (``reports/congestion.rpt``, 333 gcells) was binned by place. All but 12 overflowed gcells lay in the two strips: 375 of the 516 horizontal overflow units in the 4 um south strip and 121 in the 6 um north strip, in four clusters at 130 to 195 um from each slice's west edge. The nets named there were bypass bits (``net19`` from the west input buffer ``input20`` to ``wire11761`` at (171.2, 0.3) um), ALU controls beside them, and the repeaters' own nets.

The placed database held 4,849 repeaters named ``wire*``, all from ``repair_design -max_wire_length 300`` in ``flow/zeolite_imem/place_repair.tcl`` (``RSZ-0037 Found 2709 long wires``, ``RSZ-0038 Inserted 4639 buffers in 2716 nets``): 3,395 in the north strip, 1,022 in the south strip and 432 in the channels. The bypass bus is driven from the channels, and on the new outline the channels stand about 308 um apart (298.026 um slices and 10.3 um channels), so every hop of the bus was 8 um over the limit and got one repeater at its middle. That repeater was legalized into a strip, and the hop's wire then ran along the strip on M2, M4 and M6. On the 265.95 um slices of runs/r28 the hops were 276 um, under the limit, and the route had no overflow.

Fix
---

The limit is 400 um (``place_repair.tcl``), above the hop length. Slew repair still buffers a net whose wire is too slow for the 0.32 ns limit; 13 of the stage's slew misses are at the inputs of the west bypass repeaters, the ends of such hops.

========================================  ======================  ======================
Figure                                    runs/r32 top            This run
========================================  ======================  ======================
Long wires found, repeaters inserted      2,709, 4,639            607, 1,003
``wire*`` repeaters, north/south/channel  3,395 / 1,022 / 432     970 / 0 / 188
Global route overflow                     565 (M6 305, M4 140)    0
M6 use                                    n/a                     31.6% (M7 1.2%)
Global route wire length                  n/a                     1,172,555 um, 21,316 nets
Setup after the route's repair (SS)       -71.4                   -34.9 (one endpoint)
Hold up to the partitions' inputs (FF)    -23.1                   +4.8
Worst hold at a partition input (FF)      n/a                     -91.6 (``u_slice3/scan_in[1]``)
M6 guides across ``u_slice1``             n/a                     753 of 1,922 free tracks (39.2%)
========================================  ======================  ======================

The remaining north-strip repeaters drive the unit's broadcast to the four slices' north pins, which is what that strip is for. From the final report of the stage (``logs/5_1_grt.log``)::

    [INFO GRT-0096] Final congestion report:
    M6             4658446       1473774           31.64%             0 /  0 /  0
    Total         12137627       2000377           16.48%             0 /  0 /  0
    route repair: 5 nets with long M2 runs in the strips after the route
    setup violations: 1
    hold violations: 59
    slew violations: 827

Open after this run
-------------------

The stage's report counts 827 pins over the slew limit on the global route's parasitics (worst 650 ps), 341 of them at the scan-enable pins of the bypass registers, whose tree the repair sees only on the placement estimate at M6. The slices' scan inputs miss hold at FF by 63 to 92 ps, which the top leaves to the partitions. The top was not routed in detail in this run: its grid gains a band for the slice's late supply pads (runs/r35) first.
