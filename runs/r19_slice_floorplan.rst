Instruction slice laid out around its read pins
===============================================

This record lays the slice out again as the revised plan asks: one macro row on the south edge and one on the north edge, the logic band between them, every macro turned so that its read pins face the band and its group's channel, at 255.96 x 114.21 um (29,233 um2) inside the outline of 29,281 um2. It adds the per-row write registers of the revised RTL (edcbeb0), the clock balance of each SRAM against its read registers and the scan order by clock group, and judges each step at placement, clock tree or global route. No detailed route was started, because no global route came near zero overflow.

All trials ran in build folders of their own, from the committed flow at c959906 and the files named below. ``grt trial`` is ``scripts/grt_trial.tcl`` on the placed database (10 congestion rounds, the platform's adjustment of 0.25, no clock tree). The flow's global route is ``do-5_1_grt`` after the clock tree and its repairs.

Trials
------

====  ====================================================================  ==============================================================
Run   Change                                                                Result
====  ====================================================================  ==============================================================
t1    New floorplan, per-row write registers, no channel blockage           Placed: band 43.0%, channels 35 to 53%; mouths 660 to 956 nets. Tree: DPL-0036 until legalization may move a tree buffer 60 um (``cts_pre.tcl``); 6,850 hold buffers. Flow's global route: 21,964 overflow at round 5, restarted after dropping clock rules (GRT-0273), stopped
t2    Channels at 30% density in global placement                           Placed: band 64.5%, channels 23 to 27%; mouths 368 to 818 nets. Tree: 5,709 hold buffers, setup -120.7 ps. Flow's global route: 26,448 overflow at round 5, restarted (GRT-0273), stopped
t3    North pins over the upper macros only, SRAM taps to their read        Mouths 358 to 824 nets. Tree: read registers within 27.4 ps of their SRAM, 3,473 hold buffers, setup -107.0 ps, insertion 404 ps at SS. Grt trial: 93,941 overflow
      registers, write registers 50 ps late, chains by clock group
t4    t2 with the band 5.13 um taller (die 119.34 um, 30,546 um2)           Grt trial: 66,143 overflow
t5    t2 with the band 10.26 um taller (die 124.2 um, 31,790 um2)           Grt trial: 35,369 overflow
t6    t3 with the port buffers of pins over the macros moved into the       Grt trial: 85,496 overflow. Tree: setup -99.1 ps (TNS -706.7 ps). Flow's global route:
      band straight under or over their pins                                41,848 overflow at round 5, stopped
====  ====================================================================  ==============================================================

Channel mouths
--------------

``scripts/channel_cuts.tcl`` on the placed databases, nets through each channel's mouth below (low) and above (high) the band:

=========  ======  ======  ======  ======  ======  ======
Run        0 low   0 high  1 low   1 high  2 low   2 high
=========  ======  ======  ======  ======  ======  ======
Old RTL    1,191   811     1,196   955     648     454
t1         951     660     956     761     565     368
t2         818     604     770     763     488     369
t3         824     641     790     731     476     358
=========  ======  ======  ======  ======  ======  ======

A wide mouth has 1,020 M3 and M5 tracks (765 at the adjustment of 0.25), group 2's 679. The per-row write registers took 240 nets off each mouth, and the channel blockage took the merge out of the channels, but the mouths still carry 100 to 250 nets more than the plan's 572, most of them read data that the repair buffered and parity.

Clock
-----

``scripts/clock_groups.tcl`` on the clock-tree database of t3 (SS, placement parasitics, clock wires on M5), against t1 before the taps followed their read registers:

::

    group                   sinks      min     mean      max   spread
    other registers          1693    412.5    437.4    471.0     58.5
    read lane 0 bank 0        240    405.7    412.0    420.0     14.3
    ...
    sram lane 3 bank 0          1    394.4    394.4    394.4      0.0
    write bank 2 row 1        128    500.0    501.3    502.7      2.8
    clock_groups: lane 3 bank 0 read registers +27.4 ps against their SRAM

=======================================  ==========  ==========
Figure                                   t1          t3
=======================================  ==========  ==========
Read registers against their SRAM        -78.7 to    -9.5 to
                                         -5.9 ps     +27.4 ps
Hold buffers after the tree              6,850       3,473
Insertion delay at SS (flow)             397.4 ps    404.0 ps
=======================================  ==========  ==========

Of the 3,080 hold buffers left in t3 by their loads, 972 sit on scan inputs of read and write registers, whose gated trees spread by up to 64 ps inside a group, 182 on the ``bc_field`` input registers and 174 on ``alu_ctl`` registers fed by the read registers 30 ps early.

Global route
------------

Every global route overflows, in the band and above all over the macros, where M2 and M4 are blocked and the router has no horizontal track at all. The flow's route of t2 after five rounds (``runs/img/imem_slice_r19_congestion.png``, overflow by gcell over the macro outlines):

::

    region        direction   gcells  overflow
    band          Horizontal    1503      3928
    band          Vertical       436       771
    macros_low    Horizontal    4187      8820
    macros_low    Vertical      2113      3113
    macros_high   Horizontal    4271      9092
    total overflow 26448

By net, the overflow over the macros is ``alu_ctl`` (9,435 gcell entries), buffered nets (6,855), SRAM read data (6,360) and ``bc_field`` (1,286). Half of the ``alu_ctl`` port buffers (644 of 1,280 in t5, 632 in t2) were placed in the lower channels, so each reached its pin under a macro through a horizontal wire over the macro. A taller band helps but does not cure it: 10.26 um more band, at 31,790 um2, still overflowed by 35,369 in the grt trial.

Moving the port buffers into the band (t6) took the ``bc_field`` overflow over the macros from 1,989 to 442 gcell entries in the grt trial, but not the ``alu_ctl`` overflow (8,227), although 90% of the buffers stand within 2 um of their pin's x: the last jog of each net, less than a gcell, still lands over a macro, where the router has no horizontal capacity at all. The band then held 1,322 more buffers, and the flow's route of t6 overflowed more in the band (10,500) than t2's (4,699).

The flow's own route of t5 after its tree (the band 10.26 um taller, 31,790 um2, the first-pass outline; insertion delay 360.8 ps, 2,584 hold buffers) still overflowed by about 20,100 after five rounds, 15,231 of it inside the macros' outlines, 2,958 in the band and 674 in the channels. A taller band takes overflow out of the band but not from over the macros.

The grt trial of t3 with no adjustment at all, so that the router may use every track, still overflowed by 38,216 (93,941 at 0.25), and the band kept 1,445 congested gcells against 1,680: the band's horizontal demand exceeds even its full capacity.

Conclusion
----------

This is the first of the layouts at the outline, and it does not route: the global router overflows by 22,000 to 42,000 after five rounds of the flow's route, two thirds of it over the macros, where it has no horizontal track, and the rest in the band, which is the slice's only east-west path. Its horizontal demand (the 256 field bits across the whole width, the ``alu_ctl`` results spreading from each channel over its group's span, and the read data into the merge) is about the band's 640 usable tracks. A band twice as tall still overflows (t5). The clock work of this record holds: every read group within 27.4 ps of its SRAM, and half the hold buffers.

The next layouts to try, each judged at global route: the lane merge of each macro row in the channel's inner end with the read registers and parity (finding F1 of the Design review chapter), which takes about 1,000 um2 out of the band; and fences that keep the ``alu_ctl`` registers and their buffers in the band straight above their pins, with the channels' lower halves blocked. The scan order within the read and write groups by clock arrival would take most of the 972 hold buffers on scan inputs.

Not run: the detailed route, sign-off and every check on a routed database of this layout. The slice's whole sign-off figures of the Status table still come from runs/r17_slice_routed.rst, on the first-pass layout.
