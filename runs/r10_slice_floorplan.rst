Slice floorplan trials
======================

The slice did not route with its first floorplan (runs/r05_partitions_routed.rst to runs/r07_slice_register_anchors.rst). The trials below changed the outline, the macro rows, the pins and the placement hooks, and judged each one by a global route of the global placement alone. Every trial used the same route script as runs/r07: M2 to M5, adjustment 0.15, ``-allow_congestion`` and five congestion iterations, on a scratch copy of the repository with its own build folder. The figures compare with each other and with the 177,740 of runs/r07, not with a route of the finished flow, which runs up to 30 congestion iterations.

Cause
-----

Only M5 crosses a macro, and M5 is vertical. A wire can therefore turn only in a band of rows or inside a group channel, and it can leave a channel sideways only through a band. Two capacities bind:

* A 21 um channel has about 841 vertical tracks on M3 and M5 after the adjustment. Every net that joins a cell in the channel to a cell in the band takes one of them.
* The band carries the 256-bit field bus along the whole slice, and the immediate crossbar of each of the 40 slots takes all 256 bits. Its horizontal tracks are the other limit.

A small script counted, for horizontal cuts through each channel, the nets with a pin in the channel on one side of the cut and any pin on the other side. With the lane select, write buffer and parity trees held in the channels, 1,470 to 1,750 nets crossed the lowest cuts of the two wide channels, about twice their tracks. Without the regions the placer put less in the channels and 950 to 1,240 crossed.

Trials
------

=====  ==========================================================================  ===========  ==========
Trial  Floorplan and placement                                                     Overflow     Wire (um)
=====  ==========================================================================  ===========  ==========
r07    13 um south band, 7 um north band, 16 um channels, ALU pins evenly spaced   177,740      683,703
E2     Both macro rows at the north edge, 19.5 um south band, channels 21, 21      88,963       600,792
       and 14 um, each group's ALU pins under the group
E1     E2 with each bank group's S1 registers, lane select, parity and write       261,256      770,025
       buffer held in its channel by a region during global placement
E4     Lane select in two steps in the RTL (odd lanes first), one region for       250,487      744,237
       each macro row of each channel, flat synthesis
E5     Macro rows at the south and north edges, 19.5 um band between them, row    190,500      685,369
       regions, flat synthesis
E6     E5 with every module kept in synthesis, so that the two lane pairs stay     152,130      643,801
       apart
E6     The same placement, adjustment 0                                            105,604      636,891
E7     E6 with the write buffers in the lower channels                             186,411      708,481
x1     E6 with the slice 124.2 um high (30 um band)                                119,134      626,558
x2     E2 with the slice 124.2 um high (30 um band), no regions                    73,905       598,379
x3     E5 at 124.2 um high, no regions                                             74,825       592,517
x4     x2 with the north pins spread over 175 um                                   66,308       564,977
x5     x3 with the north pins spread and the ALU pins every third track            80,047       608,337
=====  ==========================================================================  ===========  ==========

Trials E3 (E1 with the west columns mirrored in y) and a 30-iteration route of x3 were stopped before the route ended. A 30-iteration route of x2 is recorded below if it finished.

Diagnosis
---------

Every region made the route worse. The placer keeps a region's cells inside it and charges its area to everyone else, so the lane select and the parity trees sat in the channels, and their outputs, with the write data, took more vertical tracks than the channels have. Splitting the lane select into two steps in the RTL helped only once synthesis kept the steps apart, and never enough to beat the trials without regions. The RTL change and the region hooks were therefore not kept.

What helped was room in the band and a plain layout: both macro rows against the north edge, so that the band is one block of rows at the south edge with the ``alu_ctl`` pins, each group's ALU pins under the group, and the north pins spread, so that the input wires come down over all six macro columns on M5. Raising the band from 19.5 to 30 um lowered the overflow by a sixth.

Fix
---

Commit dc3aaef takes trial x4 into the flow (``flow/imem_slice/geometry.tcl``, ``macros.tcl``, ``pins.tcl``, ``config.mk``). The slice grows from 113.67 to 124.2 um high, so the top's die grows by the same amount, and the planned utilization of 48% is no longer reached (about 37% at placement). An overflow of about 66,000 is still far too much for a clean detailed route. The detailed router is bounded to 10 iterations, so that the first full pass reaches GDS and the violations it leaves are counted.

Not run or left open
--------------------

* A floorplan that routes clean at this cell count has not been found. Ways not yet tried: a crossbar laid out by bit under each ALU, a wider slice with wider channels, and a global route with the finished flow's 30 iterations on the chosen layout.
* The trials' placements had no timing repair, and only E1 was repaired and timed (-25.1 ps after repair at placement, worse than the +12.6 ps of E2).
