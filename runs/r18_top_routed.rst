Top to GDS on the routed partitions' views
==========================================

This record takes ``zeolite_imem`` from synthesis to GDS on the views of the routed partitions of runs/r16_adu_timing_eco.rst and runs/r17_slice_routed.rst, runs the whole sign-off on it with the partitions as hardened blocks, and runs the flat timing across the hierarchy on the final netlists. Commands: ``make abstracts-zeolite_imem NUM_CORES=4`` at commit 4992743, then ``make final-zeolite_imem NUM_CORES=8`` at commits 4992743 to @@TOPBUILDCOMMIT@@ (the global route was run three times, see below); ``signoff run signoff/zeolite_imem.toml -j 8 --record`` and ``scripts/flat_timing.sh`` at @@TOPSIGNCOMMIT@@.

Views
-----

Each partition's LEF, netlist and Liberty come from its final database, each Liberty corner in a session of its own, from the partition's SDC without ``set_driving_cell``. With views of routed partitions the top now repairs hold up to the partitions' pins (``PARTITION_INPUT_HOLD = 1``).

Clock tree
----------

The partitions' clock pins now carry their own trees, so the top's tree is about half as deep as on the placed views of runs/r15 (``4_1_cts.log``):

::

    clock balance: u_adu     clock pin at 184.1 ps, view insertion 279.1 ps, target 459.6 ps, 5 delay buffers
    clock balance: u_slice0  clock pin at 284.0 ps, view insertion 192.6 ps, target 459.6 ps, 1 delay buffers
    clock balance: 1 root and 13 feed buffers; top registers at 455.4 ps, partitions' registers 454.3 to 475.9 ps
    cts post: before repair   worst slack max 15.6, min -169.0
    [INFO RSZ-0032] Inserted 552 hold buffers.
    cts post: after repair    worst slack max 1.1, min -7.3

Global route
------------

Ten rounds, with the clock nets at default rule and the overflow passed on to the detailed router, took 22 minutes and left 15,866 of overflow, nearly all of it horizontal on M6, the only horizontal layer over the slices:

::

    M2              604622        344547           56.99%             4 /  0 / 1611
    M4              582747        319736           54.87%             8 /  0 / 2470
    M6             1748558        938357           53.66%            11 /  0 / 11488
    M7             3759804        435631           11.59%             1 /  1 / 154
    Total          8004275       2413073           30.15%            28 /  1 / 15866

The first two runs of the stage stopped after the route: the antenna step found no diode cell and left no route to estimate (EST-0005), as on the slice, and then the corridor report called a method that the database's box does not have. Both were fixed (commits 9990715 and 60033d7), and the third run's guides are byte for byte those of the second.

M6 over ``u_slice1`` from these guides: the flow's corridor report gives 564 M6 guides of 436 nets across the middle of the slice, 30.6% of the 1,841 free tracks; ``scripts/odb_check.sh m6_tracks`` gives at most 464 nets against 1,888 free tracks at its cuts, 24.6% (PASS), and fails with ``share=20``. The plan expected about 870 of 1,780.

Detailed route and final stage
------------------------------

Two passes (``DETAILED_ROUTE_END_ITERATION = 1``) on 8 threads took 1 h 58 min, 14.5 GB at most: 51,258 violations after the first and 10,926 after the second. The final report and GDS took 4 minutes; the GDS holds the partitions as empty cells, and sign-off reads their own GDS as hardened blocks. The picture (``runs/img/zeolite_imem_routed.png``) is the final report's own view.

Sign-off
--------

@@TOPSIGNOFF@@

Flat timing
-----------

@@FLAT@@

Not run or left open
--------------------

@@TOPOPEN@@
