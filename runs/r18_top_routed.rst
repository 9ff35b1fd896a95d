Top to GDS on the routed partitions' views
==========================================

This record takes ``zeolite_imem`` from synthesis to GDS on the views of the routed partitions of runs/r16_adu_timing_eco.rst and runs/r17_slice_routed.rst, runs the whole sign-off on it with the partitions as hardened blocks, and runs the flat timing across the hierarchy on the final netlists. Commands: ``make abstracts-zeolite_imem NUM_CORES=4`` at commit 4992743, then ``make final-zeolite_imem NUM_CORES=8`` at commits 4992743 to f5dda83 (the global route was run three times, see below); ``signoff run signoff/zeolite_imem.toml -j 7 --record`` and ``scripts/flat_timing.sh --corner SS`` and ``--corner FF`` at f5dda83.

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

The first run of the whole sign-off found the final netlist not equivalent to the synthesized one (``reg_rdata[23]`` and the next states of ``u_byp_b.q[474]``, ``u_regmap.iw_wdata[30]``, ``stage_high[30]`` and ``stage_low[30]``) and four ``scan_out`` ports with two drivers. The chains had moved each ``scan_out`` port off the net of its RTL tie; where a buffer stood between the tie and the port, the old net kept the port's name, and the written netlist then named that net as the port, shorting the chain's last register to the tie. The database itself was right. The final stage now renames such a net before the netlist is written (``flow/zeolite_imem/final_report.tcl``, commit f5dda83); the chain script should also remove the buffered tie, which it does only for a bare one. The same run found no ``[[crossing]]`` entries for the register port's handshake and resets, and ``reg_addr[1:0]`` unread (byte address, bits ignored by the Interface chapter): both were listed in ``signoff/zeolite_imem.toml``. The run was stopped, the final stage run again, and the whole run repeated (``runs/excerpts/r18_zeolite_imem_signoff.txt``):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  crossings    7 of 7 items passed, 84 s
    PASS  grid         7 of 7 items passed, 95 s
    OPEN  lvs          1 of 3 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  macros       11 of 11 items passed, 262 s
    PASS  parasitics   3 of 3 items passed, 348 s
    FAIL  electrical   6 of 13 items passed, 350 s
    PASS  corners      11 of 11 items passed, 350 s
    OPEN  slack        21 of 36 items passed, 350 s
    PASS  rtl          6 of 6 items passed, 443 s
    PASS  bench        14 of 14 items passed, 446 s
    PASS  coverage     3 of 3 items passed, 457 s
    PASS  power        4 of 4 items passed, 595 s
    PASS  exceptions   3 of 3 items passed, 851 s
    FAIL  clocks       11 of 16 items passed, 852 s
    PASS  constrained  19 of 19 items passed, 853 s
    PASS  gatesim      20 of 20 items passed, 865 s
    PASS  sdc          23 of 23 items passed, 869 s
    FAIL  ir           0 of 2 items passed, 909 s
    OPEN  routing      4 of 38 items passed, 951 s
    PASS  mutants      2 of 2 items passed, 1753 s
    OPEN  drc          2 of 22 items passed, 2292 s
    OPEN  levels       0 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL zeolite_imem (not signed off): 21 passed; failed: ir, clocks, electrical; open: routing, drc, lvs, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

Equivalence, RTL, structure and crossings now pass, with gate-level simulation, bench, coverage, power, grid, macros and the SDC checks. What fails:

* ``routing``: 10,855 violations in 34 of 38 rule items (the router counted 10,926).
* ``drc``: 4,370 violations in 20 of 22 items, most of them M4 bends (781) and M4 spacing (590 and 660) in the top's own route.
* ``lvs``: the partitions are empty cells in the top's GDS (``GDS_ALLOW_EMPTY``), so sign-off finds them not drawn as their own GDS. Merging the partitions' GDS into the top's is the fix.
* ``slack``: setup -235.1 ps at SS from ``u_slice3/iw_done`` into the register map (212 endpoints), output setup -292.0 ps at ``byp_out`` (409 endpoints), hold -184.4 ps at FF on the register map's scan inputs (145 endpoints).
* ``electrical``: 615 pins over the 0.32 ns slew limit at SS (worst 0.630 ns at ``u_byp_b.q[258]/D``): the top, like the slice, has no repair after its global route. ``scan_in[40]``, ``scan_out[39]`` and ``scan_out[41]`` meet logic with no port buffer where the chains were stitched to the ports.
* ``clocks``: port skew 108.2 ps at SS against 44.4 ps on the bypass registers, clock slew 184.2 ps at TT at one register-map pin.
* ``ir``: 6.09% on VDD and 7.06% on VSS against 2%, at bypass registers in a channel and a repeater on the south edge, far from the M9 source points.
* ``levels``: neither partition's run says PASS (both OPEN).

The run read the pending rows as they stood when it started, which did not yet list ``ir``, ``clocks`` and ``electrical``; those three failed as unlisted, hence FAIL and not OPEN. Their rows were added from this run, and the run has not been repeated with them. Power is 238.5 mW for the whole die; clock skew 398.8 ps over the top's own registers.

Own scripts on the routed top: channels 10.152 to 10.314 um (PASS), SLVT 0.22% (PASS), four-state gate-level check with the final netlists of all three levels (PASS, 311 cycles).

Flat timing
-----------

Each level's final netlist and the flow's SPEF, one corner and mode a session, propagated clocks (``runs/excerpts/r18_flat_timing_SS.txt`` and ``_FF.txt``; logs in ``build/flat_timing``):

=================  ====================================  ====================================
Session            Setup                                 Hold
=================  ====================================  ====================================
SS, func           -649.9 ps, 4,093 endpoints            -383.0 ps, 4,079 endpoints
SS, scan_shift     +8.9 ps                               -296.1 ps, 201 endpoints
FF, func           -417.8 ps, 609 endpoints (not judged) -357.7 ps, 7,508 endpoints
FF, scan_shift     +283.2 ps (not judged)                -309.7 ps, 1,227 endpoints
=================  ====================================  ====================================

All four sessions fail. The worst paths are the slice's own (runs/r17); at the boundaries, the worst setup paths at SS are the top's scan inputs into the slices (-549.3 ps) and the slices' write-done outputs into the register map (-580.5 ps), the slices' ALU controls to ``alu_ctl`` (-87.9 ps) and the table results into ``u_adu`` (-42.4 ps); the worst boundary hold path is the adu's east broadcast into ``u_slice2`` (-102.0 ps). Clock skew at the flops is 37.4 ps at SS.

Not run or left open
--------------------

* The top's detailed route was stopped after two passes; no repair ran after its global route, and the partitions' GDS is not merged into the top's.
* The chain script's handling of a buffered tie on a ``scan_out`` port is not fixed at its source; the final stage renames the net instead.
* Three scan ports have no port buffer.
* The top's IR drop (6.09% and 7.06%) has not been analysed further than its two worst points.
