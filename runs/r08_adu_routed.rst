Action-data unit through global route
=====================================

``imem_adu`` was built again from synthesis in a build folder of its own, from commit 00f8355 (``make NUM_CORES=3 grt-imem_adu``, then ``make NUM_CORES=3 final-imem_adu``). The only change to its flow is a partial placement blockage over the north band during global placement. Global route now ends with no overflow. Detailed route was still running when this record was written, so the routed figures, the GDS, the routed views and the sign-off run are not in it.

Cause of the overflow
---------------------

The overflow of 59 in runs/r05_partitions_routed.rst lay in 51 gcells (19 with horizontal and 32 with vertical overflow) at x 0.6 to 12 um, y 67 to 76.4 um. The nets listed on them are the table-result inputs (``tr_adata``, ``tr_iaddr``), the clock leaves of the input registers and ``scan_en``:

::

    violation type: Horizontal congestion
        srcs: net:_02479_ net:tr_iaddr[9] net:tr_iaddr[6] ... net:tr_adata[13] net:scan_en net:net6036 net:net6051
        comment: capacity:21 usage:23 overflow:2
        bbox = (6.8400, 75.8100) - (7.4100, 76.4100) on Layer -

Every ``tr_*`` input enters on the north edge with a minimum delay of 0 at the mean clock arrival, so the input registers there need hold buffers once the tree is built. The tree step added 3,408 of them, and about 2,600 of them went into the rows above y 65 um. Cell area over 5 um bins in the old build shows the north rows filling up between placement and the tree:

==========================================  ===============  ================
Cell area in 5 um bins, rows y 70 to 75     Placed           After the tree
==========================================  ===============  ================
r05, whole width                            58 to 74%        87 to 103%
r05, north-west bin (x 0 to 5)              64%              95%
==========================================  ===============  ================

The north-west corner is the worst spot because the west broadcast pins (M4, from y 74.4 um down) leave there as well, beside the first table-result pins. The pins were not moved. The rows were already full along the whole north edge, so moving the pins would only have moved the overflow.

Fix
---

``flow/imem_adu/north_band.tcl`` puts a partial placement blockage over the top 12 um of the core before global placement, at a maximum density of 50%, and ``north_band_release.tcl`` removes it right after. Legalization and the hold repair after the tree can then use the room that the global placer left free. A run at 35% was made beside it and also routed globally with no overflow, with 2.7 ps of setup slack at global route against 5.1 ps, so 50% was kept.

The table compares the r05 build with this one. The tree figures come from ``4_cts.odb`` with one corner loaded at a time, the committed functional SDC and placement parasitics, as in r05 (``runs/excerpts/r08_imem_adu_clock_tree.txt``).

=============================================  ====================  ====================
Figure                                         r05                   r08
=============================================  ====================  ====================
Cell area, rows y 70 to 75, placed             58 to 74%             27 to 39%
Cell area, rows y 70 to 75, after the tree     87 to 103%            41 to 79%
Hold buffers after the tree                    3,408                 3,388
Insertion delay at SS / FF (ps)                353.4 / 210.9         360.5 / 222.1
Register skew at SS / FF (ps)                  74.3 / 46.9           85.7 / 59.0
Worst setup after the tree, SS (ps)            -14.2                 +4.3
TNS after the tree, SS (ps)                    -54.2                 0
Worst hold after the tree, SS / FF (ps)        +20.0 / +5.0          +18.4 / -7.2
Global route overflow                          59                    0
Global route run time                          155 s                 16 s
Setup slack at global route, SS (ps)           not reached           +5.1
Utilization at global route                    not reached           58% (3,474 um²)
=============================================  ====================  ====================

From the new global route (``runs/excerpts/r08_imem_adu_global_route.txt``):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              164183         79461           48.40%             0 /  0 /  0
    M3              229831        106900           46.51%             0 /  0 /  0
    M4              179456         52452           29.23%             0 /  0 /  0
    M5              172908          7494            4.33%             0 /  0 /  0
    Total           746378        246307           33.00%             0 /  0 /  0

The incremental route after the repair at global route, which ran for over 20 minutes in r05, took 63 s. That repair put 164 buffers on ``scan_en`` and 88 hold buffers on the paths that the routed wires had made short.

Detailed route
--------------

Detailed route started on the same database and is the slow step. With three threads on a shared machine its first pass took 35 minutes and left 9,097 markers, mostly end-of-line keep-out and spacing on M2 and M3:

::

    [INFO DRT-0199]   Number of violations = 9097.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    529      0    114      0     38      0      0
    Metal Spacing        2    207      0    480      0    104      0      8
    Short                0    907     25    234      8     61      4     10
    eolKeepOut           0   2847      0    355      0    163      0      0

The second pass ended with 1,398 markers after another 56 minutes, again mostly end-of-line keep-out on M2 and spacing on M3:

::

    [INFO DRT-0199]   Number of violations = 1398.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing        1     25      0    175      0     19      0      3
    Short                0     48      1     45      0     19      0      0
    eolKeepOut           0    507      0     49      0     54      0      3

The run goes on through fill, the final report and the GDS (``make final-imem_adu``), which then publish ``build/imem_adu/imem_adu.final.odb`` and ``imem_adu.final.gds``. Most markers are on M2, which global route left 48% used. A higher global-route adjustment on M2 is worth a trial at global route before the next full run.

An early sign-off run on the globally routed database (``signoff run signoff/imem_adu.toml -j 3 --early .../5_1_grt.odb``) judged the constraints and taps only, with ideal clocks and no parasitics:

::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 118 s
    PASS  constrained  19 of 19 items passed, 119 s
    PASS  sdc          22 of 22 items passed, 120 s
    SIGNOFF PARTIAL imem_adu (not signed off): 5 passed; not run: design, bench, ...

Partition views
---------------

The abstract rules of ``flow/zeolite_imem/zeolite_imem.mk`` now read ``build/imem_adu/imem_adu.final.odb`` when the partition has one and the placed database otherwise, and each view's log names the database and whether it was routed. On a routed database the Liberty views are timed with extracted wires and the propagated clock, one corner in each session, and a netlist view (``imem_adu.v``) is written too. Only the placed branch has been run on a real database so far.

Detailed route, GDS and sign-off
--------------------------------

The detailed route of the first attempt stopped with the session that ran it, in its second pass (1,398 violations left). It was run again from the same global route with ``make NUM_CORES=5 final-imem_adu`` on branch ``adu`` at cb54401, and converged:

::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 9097 violations.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Fill, the final report and the GDS followed, and the whole sign-off run (``signoff run signoff/imem_adu.toml -j 4 --record``, from the main line with that build, picture ``runs/img/imem_adu_routed.png``) ended:

::

    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 15 pins over; worst _25765_/C 0.3294 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.7834 % (at most 1), 19.5 mV at hold6214 (33.615, 76.14)
    SIGNOFF FAIL imem_adu (not signed off): 24 passed; failed: record; open: ir, electrical

The one failed item was the pending row of the record, which the same run met by writing ``runs/signoff.csv``; the row has been removed.

========================================  ==========================
Figure (sign-off, routed)                 Value
========================================  ==========================
Setup slack, func, SS / TT / FF           +6.2 / +63.6 / +94.1 ps
Hold slack, func, SS / TT / FF            +19.7 / +8.4 / +2.6 ps
Clock latency at SS, skew, port skew      342.5 ps, 27.5 ps, 8.8 ps
Routing violations, DRC                   0, 0 judged (13,021 stock markers)
Power at TT                               16.1 mW
IR drop, VDD / VSS                        2.78% / 2.72% (limit 1%)
Cell area, utilization (own script)       3,445.7 um2, 57.6% (target 52%)
SLVT share                                79 of 25,672 cells, 0.31%
========================================  ==========================

The project's scripts on the routed database: the scan shift simulation passes through all six chains, and the gate-level four-state check passes (311 cycles, no unknown control bit). The utilization script fails its 2-point band (57.6% against 52%), because hold repair after the tree and routing added area to an outline sized at placement.

The IR drop peaks at the north edge, about 18 um beyond the upper of the two supply pad bands that reach the unit. The top's north strip has since moved up by 10.53 um for the taller slice (``flow/common/supply.tcl``), so ``make`` now rebuilds the unit with its pads at new heights; the figures above are those of the build at cb54401.

Not run
-------

* The LEF, Liberty and netlist views from the routed database were written only in a scratch folder, after the top's tree had been built on the placed views.
* No ECO stage ran for the 15 slew pins.
