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

Not run
-------

* Detailed route to a clean result, fill, the final report and the GDS.
* Timing, DRC, antenna and IR figures of the routed unit, and the sign-off run on it in both modes.
* The LEF, Liberty and netlist views from the routed database.
* An ECO stage, since no routed timing exists yet to call for one.
* The routed picture.
