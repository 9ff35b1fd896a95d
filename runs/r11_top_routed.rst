Top on the taller slice
=======================

This record covers the top, ``zeolite_imem``, rebuilt from synthesis for the slice outline of 255.96 x 124.2 um (commit dc3aaef) and the register map with its address-decode stage. The partitions were read as abstracts of their placed databases: the slice's from the main build of dc3aaef (placed at 07:40), the action-data unit's from the placement of runs/r08_adu_routed.rst. Neither partition had a routed database when the top was placed, so every view used here is a placed one. Commands, from the worktree, with the partitions' databases copied into the build folder and held old (``-o build/imem_slice/imem_slice.placed.odb -o build/imem_adu/imem_adu.placed.odb``):

::

    make NUM_CORES=4 $(OLD) abstracts-zeolite_imem
    make NUM_CORES=4 $(OLD) place-zeolite_imem
    make NUM_CORES=4 $(OLD) report-zeolite_imem
    make NUM_CORES=4 $(OLD) final-zeolite_imem     # tree, then global route, stopped in round 10
    make NUM_CORES=4 $(OLD) GLOBAL_ROUTE_ARGS="-congestion_iterations 0 -verbose" \
      GENERATE_ARTIFACTS_ON_FAILURE=1 final-zeolite_imem
    scripts/odb_check.sh m6_tracks build/zeolite_imem/orfs/results/asap7/zeolite_imem/base/5_1_grt.odb timeout=1500

The last make target wrote the globally routed database and stopped at the corridor hook's report, which a failed route does not write. The tree was built twice, because the first delay chain also held the partition feeds, and once more after the hold rule below.

Floorplan
---------

The die grows from 124.0 to 134.53 um, so that the slices stand on the 4 um south strip up to y 128.2 and the north strip starts at 128.53. ``u_adu`` hangs from it at y 52.08 (``flow/common/supply.tcl``, ``north_strip_bottom`` 118.0 to 128.53). The M8 pairs now follow the blocks' own M5 pads instead of the band constants. The slices' pads lie where they did (y 10.48, 58.0 and 100.0), but the placed ``u_adu`` was built for the old strip and brings its pads at y 68.49 and 110.49, so it gets two pairs of its own (excerpt ``runs/excerpts/r11_zeolite_imem_floorplan_place.txt``):

::

    blocks: u_adu     imem_adu   at (537.408, 52.080) to (617.382, 128.490)
    pins: 512 byp_in bits on the west edge from 4.956 to 127.596 um, every 0.240 um
    pdn: M8 pairs at y 2.00, 131.53, 10.48, 58.00, 68.49, 100.00, 110.49 um

Placement met setup with ideal clocks (``make report-zeolite_imem``, excerpt ``runs/excerpts/r11_zeolite_imem_place_summary.txt``): worst setup slack +2.0 ps, worst hold +9.5 ps, 18,585 cells of the top's own, 15.3% of the area outside the partitions.

Cause of the hold miss of r09
-----------------------------

The endpoint of r09, ``u_regmap/response_data[4]/SI``, is a shift input of a register behind the register map's response clock gate (``u_response_gate``), and its launch flop (``done_q[1]``) sits on the ungated tree. The tree was built with ``-no_insertion_delay``, so the builder took the gate's clock pin for a register and balanced it with the leaves. The gate's own tree of two levels then came on top, and the gate was fed over a long wire. On r09's placement, rebuilt in a scratch session at SS before any repair (``runs/excerpts/r11_zeolite_imem_gate_trial.txt``):

::

    with -no_insertion_delay
      291.4 ^ u_regmap/done_q[1]$_SDFF_PN0_/CLK
      527.4 ^ u_regmap/u_response_gate.u_icg/GCLK
      597.0 ^ u_regmap/response_data[4]$_DFF_P_/CLK
     -236.5   slack (VIOLATED)
    without it
      301.0 ^ u_regmap/done_q[1]$_SDFF_PN0_/CLK
      339.8 ^ u_regmap/u_response_gate.u_icg/GCLK
      409.3 ^ u_regmap/response_data[4]$_DFF_P_/CLK
      -60.4   slack (VIOLATED)

The skew between the two registers is 306 ps, against a shift path of about 60 ps. In r09 the repair moved the endpoint from -266.8 to -246.3 ps in its first ten rounds and not at all after, and spent its buffers elsewhere. Without the option the builder gives the gated trees roots of their own and counts their delay. Between registers the worst hold before repair went from -236.5 to -101.7 ps and the misses from 54 to 21. The option had been set for the partitions' clock pins, which are now off the net while the tree is built, so it only did harm. ``clock_balance.tcl`` now hangs every root of the tree on one buffer ahead of the partition feeds and delays that. A first version took every load of the port net as a root, and so also delayed the repeaters that ``repair_clock_nets`` had put in front of the feeds, which brought the partitions' pins to 1,064 to 1,204 ps.

In this run the endpoint meets hold after repair, by 22.9 ps at SS and 13.0 ps at FF, with the gated register clocked 156 ps after its launch flop (excerpt ``runs/excerpts/r11_zeolite_imem_tree_timing.txt``).

Clock tree on placed views
--------------------------

The partitions' views still carry their unbuffered clock nets, 1,494 fF at the slice's pin and 1,540 fF at ``u_adu``'s, so each ``BUFx24`` feed drives a slew of about 1.3 ns, the feed and its wire take 550 to 625 ps, and the pins arrive at 757 to 799 ps. The top's registers, at 414 ps, are brought there by 16 root buffers (excerpt ``runs/excerpts/r11_zeolite_imem_clock_tree.txt``):

::

    clock balance: 2 tree roots delayed by 16 buffers
    clock balance: 16 root and 13 feed buffers; top registers at 829.1 ps, partitions' registers 834.3 to 841.0 ps

An insertion delay of 830 ps is nearly the whole period, and the reset paths bounded by ``set_max_delay 888 -ignore_clock_latency`` miss by up to 83.5 ps because their input delay counts from the mean arrival of the registers. Both go once the views come from routed partitions with trees of their own.

The first repair after the tree found 1,141 hold endpoints and stopped at its buffer limit after 7,579 buffers (RSZ-0060), nearly all at partition inputs (``u_adu/tr_adata``, ``tr_iaddr``, ``u_slice1/st_clear``, ``u_slice0/scan_in``). A placed view has none of the partition's own hold buffers, and the action-data unit puts 3,388 of its own on exactly these inputs after its tree (runs/r08_adu_routed.rst). The top's copies went into the north strip, up to 12 on a ``tr_*`` bit, and cost 168 ps of setup on ``tr_iaddr[10]``. The flow now leaves hold at the 2,124 partition inputs to the partitions while ``PARTITION_INPUT_HOLD`` is 0, and repair added 689 buffers instead.

Timing after the tree, in a fresh session with placement parasitics, M6 wires for signals and clocks and the functional SDC read again (scan controls held):

=====================================  ==========================  ==========================
Figure                                 SS                          FF
=====================================  ==========================  ==========================
Worst setup slack                      -83.5 ps (reset bound)      +157.9 ps
Setup TNS, violating endpoints         -402.5 ps, 8                0
Worst hold slack, all endpoints        -30.7 ps, 15 endpoints      -121.1 ps, 787 endpoints
Of them at partition inputs            12                          783
Worst hold without partition inputs    -0.3 ps, 3 endpoints        -12.9 ps, 4 endpoints
=====================================  ==========================  ==========================

Global route
------------

Global route does not converge in the time of this pass. Without rip-up rounds it leaves an overflow of 297,453, all of it on the horizontal layers (``runs/excerpts/r11_zeolite_imem_global_route.txt``):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              611487        420945           68.84%            10 /  0 / 75428
    M4              588561        399804           67.93%            13 /  0 / 101327
    M6             1752147        779490           44.49%            29 /  0 / 120688
    Total          8026235       1997674           24.89%            52 /  5 / 297453

The congestion report puts most of it over the slices within 28 um of their north edge, on nets such as ``bc_field`` and ``iw_wdata`` that join the same north pin of two slices. The slice's north pins now all lie on its north edge, between x 54 and 230 um, so every broadcast bit comes down to the same few rows. Rip-up moves the wires south: in the run with ten rounds, the overflow counted in the report over those 28 um fell from 45,463 to 7,214 by the fifth round, while the part further south rose from 1,878 to 14,901 and the total from 57,471 to 24,274. Each round took about 2.3 minutes, and after the tenth the router started again from round one with the clock nets' non-default rules dropped (GRT-0273), so that run was stopped after 26 minutes. The first tree, with its 7,579 hold buffers, had left 334,458 without rip-up (M2 85,289, M4 118,047, M6 129,200), and its report counted 9,729 in the north strip against 6,700 now.

Overflow cannot be passed on to the detailed router. With ``-allow_congestion`` the stock script fails anyway, because its incremental route after power recovery has no such option (GRT-0116). With ``GENERATE_ARTIFACTS_ON_FAILURE=1`` it writes the database when the first route reports congestion, but without its routes, and detailed route then refuses it (``grt::have_routes``). The committed flow therefore keeps 50 rounds and needs a route that converges.

Results
-------

The figures after the tree come from the fresh session above, those of r09 from its own record. Global-route figures are from the route without rip-up rounds.

=====================================  =====================  =====================  ==========================
Figure                                 r09 after tree         r11 placed             r11 after tree
=====================================  =====================  =====================  ==========================
Worst setup slack, SS                  +4.6 ps                +2.0 ps                -83.5 ps (reset bound)
Setup TNS, SS                          see r09                0                      -402.5 ps, 8 endpoints
Worst hold slack, SS                   -149.2 ps              +9.5 ps                -30.7 ps (-0.3 ps outside partition inputs)
Worst hold slack, FF                   not given              not timed              -121.1 ps (-12.9 ps outside partition inputs)
Hold buffers                           7,410 (at its limit)   none                   689
Cells of the top's own                 not final              18,585                 19,556, and 6,380 taps
Global route overflow                  not run                not run                297,453 (no rip-up round)
M6 use over ``u_slice1``               not run                not run                439 nets of 1,887 free tracks, 23.3%
DRC, IR                                not run                not run                not run
=====================================  =====================  =====================  ==========================

The M6 use comes from ``scripts/odb_check.sh m6_tracks`` on the globally routed database, which reads the guides at cuts 5 um apart across ``u_slice1``. The demand rises from 288 nets at its west edge to 441 at its east edge, against the estimate of about 866 in the floorplan chapter, and no cut is over 23.3%:

::

    m6_tracks: 22644 M6 guides, 3619 of them over u_slice1
      x  273.796 um:  288 nets on M6, 1940 free of 1940 tracks (0 in supply stacks), 14.8%
      x  498.796 um:  439 nets on M6, 1887 free of 1940 tracks (53 in supply stacks), 23.3%
    M6_TRACKS PASS: 439 nets on M6 against 1887 free tracks at x 498.796 um over u_slice1, 23.3% (limit 100%)

The estimate assumed the whole bypass bus and the west broadcast on M6 over this slice. Fewer nets cross it in this route, and where the rest run was not traced. The figure will change once the route converges.

An early sign-off run on the database after the tree (``signoff run signoff/zeolite_imem.toml -j 2 --early .../4_cts.odb``) judged the constraints and taps, with ideal clocks and no parasitics:

::

    PASS  placement    2 of 2 items passed, 10 s
    PASS  exceptions   3 of 3 items passed, 130 s
    PASS  constrained  19 of 19 items passed, 131 s
    PASS  sdc          23 of 23 items passed, 142 s

The IR sources in ``signoff/zeolite_imem.toml`` were written again from this database by ``flow/zeolite_imem/ir_sources.tcl``, and now include the row at y 130 um.

Not run or not met
------------------

* Detailed route, fill, the GDS, the routed picture and the whole sign-off run. The database without rip-up rounds was refused by detailed route, and a converged global route would have needed well over the time left. The failing sign-off items of the routed top are therefore still unknown, and the rows of ``signoff/pending`` for the top name the misses found so far.
* Global route did not converge in ten rounds. The broadcast and write nets crowd the 28 um under the slices' north edge, where all their pins now lie. The next pass needs either the router's 50 rounds (about 2.3 minutes each) or the slices' north pins spread over more of their height.
* Every view came from a placed partition. Their clock pins carry about 1.5 pF of unbuffered net, which puts the whole tree at 830 ps, and their inputs have no hold repair of their own, so hold at 783 partition inputs at FF is left open. The action-data unit's routed database appeared at 09:04, with no marker left, after this run's tree had been built on its placed view, and the slice's was not ready. Neither left time to rerun the top from its floorplan. Slow and fast views written from the routed ``u_adu`` in a scratch folder (``flow/zeolite_imem/abstract.tcl``, extracted wires, propagated clock) give its clock pin 0.53 fF instead of 1,540 fF, with an insertion delay of 280.3 ps at SS and 167.1 ps at FF, which the balance step then takes from the feed.
* The reset inputs miss their ``set_max_delay 888`` bound by up to 83.5 ps at SS, because the input delay counts from the registers' mean arrival of 830 ps. It falls with the insertion delay.
* DRC, LVS, IR, power and the timing of extracted wires were not run.
