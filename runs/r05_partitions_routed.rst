Partitions through clock tree and routing
=========================================

Both partitions were taken from the placed databases of r03 through the new stages of the root Makefile (``make cts-<level>``, ``make grt-<level>``, ``make final-<level>``) in a build folder of their own. Placement was not run again, since no file that it reads has changed. Each stage from the clock tree on reads the level's ``route.mk``, so a change to a clock-tree or routing hook reruns only the stages after it.

Before the tree, the scan chains are stitched again by location (``flow/common/scan_chains.tcl``). The flops are split into one strip a chain from west to east, and each chain runs south along the west half of its strip and back north along the east half, in bands of eight rows, so that both ends lie at the north edge with the scan pins. The tree is built with clock wires estimated on M5, the SRAM clock pins are held off the tree builder's macro tree, and the SDC is read again once the tree stands. Setup and hold are then repaired at SS and FF, with ``scan_en`` left free so that the shift paths get hold repair too.

Results
-------

Clock figures are from ``4_cts.odb`` with one corner loaded at a time, the committed functional SDC and placement parasitics (``runs/excerpts/r05_clock_tree.txt``). Latency is the mean arrival at the registers, skew the spread of register arrivals reported by ``report_clock_latency``.

=========================================  ====================  ====================
Figure                                     ``imem_slice``        ``imem_adu``
=========================================  ====================  ====================
Scan wiring between flops, name order      19,608 um             10,232 um
Scan wiring between flops, by location     7,335 um              5,109 um
Insertion delay at SS / FF (ps)            357.8 / 231.4         353.4 / 210.9
Register skew at SS / FF (ps)              152.7 / 126.1         74.3 / 46.9
Root buffers added to meet the slice       0                     6
Hold buffers after the tree                4,439                 3,408
Worst setup after the tree, SS (ps)        -35.2                 -14.2
Worst hold after the tree, SS / FF (ps)    -1.6 / -18.6          +20.0 / +5.0
Global route overflow                      64,599 (stopped)      59
=========================================  ====================  ====================

The slice sets the common insertion delay, 356 ps at SS. The action-data unit's own tree had 211 ps, and six ``BUFx4`` at its root bring it to 350.7 ps before repair.

The slice was clocked with the SRAMs on register leaves in its first runs. Hold repair then stopped at its buffer limit:

::

    [INFO RSZ-0046] Found 3790 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -227.810 | -262496.500 | g_lane[1].g_bank[0].u_sram/u_ram/wd_in[121]
    [ERROR RSZ-0060] Max buffer count reached.

The SRAMs came about 100 ps after the registers on those leaves, which failed setup out of the SRAM (``st_perr[2]``, -133 ps) and left up to 228 ps of hold on every SRAM input. Each SRAM is now clocked through a ``BUFx4`` of its own, fed from the tree net that arrives 80 ps ahead of the registers (``SRAM_CLOCK_LEAD`` in ``flow/imem_slice/route.mk``). The next run found 1,501 hold endpoints, and the repair finished with 4,439 buffers, 7.7 ps short of its 5 ps margin (RSZ-0064).

The clock gates are balanced against the free-running registers before repair. In the slice the gated registers were 11 to 49 ps early on average, and 38 ``BUFx2`` were put ahead of the 24 gates. In the action-data unit they were between 12 ps late and 6 ps early, so nothing was added. The slice's skew comes mostly from the spread inside its trees, not from the gates. Its free-running leaves alone arrive between 321 and 408 ps at SS, with the late leaves at ``u_merge/alu_ctl`` in the south-east of the south band.

Slice routing
-------------

The slice does not route on M2 to M5. Its global route was stopped in the fifth of 30 extra iterations, with the first 20,000 overflowing gcell edges holding 64,599 of overflow (``runs/excerpts/r05_imem_slice_congestion.txt``):

==============  ===========  ==============  ==========
Region          Direction    Edges listed    Overflow
==============  ===========  ==============  ==========
Over macros     horizontal   8,113           34,903
Over macros     vertical     8,172           17,757
Channels        vertical     1,539           5,505
South band      horizontal   1,314           3,870
North band      horizontal   404             1,603
Elsewhere                    508             961
==============  ===========  ==============  ==========

Four fifths of the overflow lies over the SRAMs. The SRAM's LEF obstructs M1 to M4, so only M5, which runs north to south, passes over a macro, and no wire can cross a macro column from east to west. Every net between two channels has to go round through the south or the north band, and the placer has spread the merge logic over all three channels. A routing adjustment can't recover this. It needs a floorplan change, for example a horizontal layer over the partitions (M6), the merge logic fenced into the south band with the read registers beside their own SRAMs, or wider bands. The slice was therefore not routed, and it has no GDS or sign-off run here.

Action-data unit routing
------------------------

The action-data unit's global route overflowed in its north-west corner, where the table-result pins at the west end of the north edge meet the top of the west broadcast pins, and the input registers with their hold buffers crowd between them. The worst of its 1,084 hold endpoints are those input registers (``address_e1``, ``adata_e1``), whose inputs have a minimum delay of 0 at the mean clock arrival. Padding the root raised the hold buffers from 2,749 to 3,408, because the 5% derates act on the longer tree.

=====================================================  =============  ============================
Global route of ``imem_adu``                           Overflow       Where
=====================================================  =============  ============================
Platform adjustment 0.25                               514            x 0 to 20, y 60 to 76 um
Adjustment 0.15                                        59             x 1 to 12, y 67 to 76 um
0.15, with the corner (0, 60)-(20, 76.41) at 0         927            x 0 to 20, y 50 to 76 um
=====================================================  =============  ============================

The last two rows were run by hand on the same tree, with the hook as ``PRE_GLOBAL_ROUTE_TCL``. Freeing the corner only moved the congestion south, so ``flow/common/global_route.tcl`` keeps 0.15 and passes ``-allow_congestion``, leaving the 59 to the detailed router:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              164423         80225           48.79%             1 /  0 / 12
    M3              229831        110573           48.11%             0 /  3 / 19
    M4              179456         63741           35.52%             1 /  0 /  9
    M5              172908         16172            9.35%             0 /  2 / 19
    Total           746618        270711           36.26%             2 /  5 / 59

Repair at global route then buffered ``scan_en`` (169 buffers on its 3,547 loads), since the flow now leaves it free.

The incremental global route that follows that repair ran for more than 20 minutes without finishing, and the run was stopped there, before the timing repair at global route and before detailed routing. Two causes should be removed before the next attempt. ``scan_en`` should get its buffer tree at placement, where the congested corner can still make room for it. The north-west corner needs room at placement for the input registers' hold buffers, for example by a lower density there or by spreading the table-result pins along the north edge.

Not run
-------

Neither partition reached detailed routing in this record, so there is no DRC count, antenna check, fill, GDS, routed picture or sign-off run for either. Timing at SS and FF after routing is not known. The figures above use placement parasitics, which the routed figures will replace.

Also not done:

* Placement was not rerun. The chains were stitched by name at the floorplan, and placement saw those nets before they were stitched again by location.
* The slice's trees were not balanced leaf by leaf. Delaying the early leaves towards the late ones is the next step for its hold repair.
* ``scan_en`` has no buffer tree before global routing, since placement repair sees it held at 0.
* The partitions' abstracts for the top still come from the placed databases.
* A global route of the slice with M6 opened, run by hand on the same tree, was stopped before it finished, so it is not known whether one horizontal layer over the macros is enough.
