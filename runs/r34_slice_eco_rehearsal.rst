Slice: parity-squash ECO rehearsed on the wide-channel route
=============================================================

This record takes the parity-squash revision onto the routed slice of runs/r32 (298.026 x 135.81 um, after its hold ECO, timing ECO, fill and GDS) with the scripted ECO of ``eco/eco.mk``, and judges the result with the slice's own ECO checks and a whole sign-off run. The scripts are those of be6d7ba, and the ECO's files, checks and sign-off configuration are unchanged from it to cdd9ed1. The base folder was being rebuilt during the run, so its ``6_final.odb``, ``6_final.sdc``, ``6_final.gds``, ``6_final.v``, ``6_final.spef`` and ``1_2_yosys.v`` were first copied to ``/var/cache/zeolite-imem/snap/r32_slice``. The copies' SHA-256 sums equal the inputs of runs/r32's sign-off run (``6_final.odb`` e58b591f...). Slack is in ps at SS.

Commands, each with ``ECO_BASE=/var/cache/zeolite-imem/snap/r32_slice``:

::

    make eco-slice ECO_BASE=... NUM_CORES=4
    make eco-slice-check ECO_BASE=... NUM_CORES=4
    make eco-slice-cases ECO_BASE=... NUM_CORES=4
    signoff run signoff/imem_slice_eco.toml -j 4 --out /var/cache/zeolite-imem/so/eco_r34 -D base=/var/cache/zeolite-imem/snap/r32_slice

The patch
---------

Synthesis of the revision took 42 s. ``eco/cone_patch.py`` matched every register of the two netlists and found the eight expected cones changed:

::

    cone patch: 2717 registers in the base, 2717 in the revision
    cone patch: register read_valid[0]$_SDFF_PN0_ is lane_valid_rd[0]$_SDFF_PN0_ of the base
    cone patch: 4 other register inputs are restructured with the same function in simulation: ['st_perr[0]$_SDFF_PN0_', ...]
    cone patch: 16 new cells, 12 new nets, 14 nets from the base (14 by structure, 0 by simulation, 0 through an inverter, 4 as two base nets)

The four renamed registers are the read-valid registers, whose net name follows ``lane_valid_rd`` in the base and ``read_valid`` in the revision. Each squash flag gets an AND2 and an AO21, and each lane's ``valid_e5`` gets an INVx1 on its parity-error net and an AND2. The four ``valid_e5`` terms were found by simulation as two base nets, which ``equiv`` then proved (below).

ECO stage
---------

``eco/squash_eco.tcl`` ran through without a stop (``logs/asap7/imem_slice/squash/6_0_eco.log``), in 2,431 s on 4 threads, 36 min 19 s of it in the detailed route (20.5 GB at most):

::

    squash eco: base 6_final.odb with 122640 cells, 16 cells to add
    squash eco: 16 cells added, 4 removed: _10132_, _10131_, _10130_, _10803_
    squash eco: 0 cells of the base moved
    squash eco: 38 nets to route again

The removed cells are the AND3 gates that held squash flags 0 to 3 until their clear. The flag gates were placed beside the flag registers at about (257, 103) um, the lane gates beside the ``valid_e5`` registers at about (163, 72) um, at most 1.9 um from their seeds. The router stood at 307 violations after pass 0, 11 after passes 1 and 2, and 3 from pass 3 on. It ended at 2 after pass 62 (passes 63 and 64 were skipped), both on the base's own marker nets (``eco_route_drc.rpt``):

::

    violation type: Short
        srcs: inst:g_lane\[0\].g_bank\[0\].u_sram/u_ram net:net938
        bbox = (33.2530, 29.9520) - (33.4660, 29.9760) on Layer M4
    violation type: Metal Spacing
        srcs: inst:g_lane\[0\].g_bank\[1\].u_sram/u_ram net:net10235
        bbox = (139.0080, 34.4640) - (139.0450, 34.4880) on Layer M4

The router's own search and repair moved ``net938``'s short with bank 0's macro from y 32.84 to 29.96 um and removed its short to VDD. Fill, the final report (175 s) and the GDS merge ran without errors.

Own checks
----------

``eco_cells.tcl`` passes and ``eco_slack.tcl`` fails:

::

    eco cells: 43290 cells in the base and 43302 after the ECO, fill not counted
    eco cells: added 16, of them 0 flip-flops
    eco cells: removed 4: _10130_, _10131_, _10132_, _10803_
    eco cells: moved 0:
    ECO_CELLS PASS: 16 cells added or moved, within 300
    ECO_SLACK FAIL: worst setup slack through the squash gates -12.7 ps

The table gives setup slack from E4 to E5 through the squash gates, and at each lane's parity-error register. Before the ECO, the slack through the gates is the estimate of ``scripts/eco_rehearsal.tcl`` on the base with its SPEF, where only the new nets are estimated. That script taps the error register's D net, where the patch taps the parity gate before it. After the ECO it is ``eco_slack.tcl``'s own figure. The ``st_perr`` columns come from a session that reads each database, its SDC and its SPEF as ``eco_slack.tcl`` does.

====  ==========================  ==========================  ===========================  ===========================
Lane  Through the gates, before   Through the gates, after    ``st_perr`` D, before        ``st_perr`` D, after
====  ==========================  ==========================  ===========================  ===========================
0     +32.8                       +7.0                        +11.8                        +8.1
1     -21.7                       +14.1                       -39.6                        -57.9
2     +10.7                       -12.7                       +5.3                         -10.7
3     +61.4                       +104.7                      +29.2                        +14.3
====  ==========================  ==========================  ===========================  ===========================

Every worst path in the table starts at a read pin of an SRAM and runs through the parity tree. The squash-flag gates have 436 ps or more. Lane 2's miss is 47.4 ps in the INVx1 (``eco_squash_cell_12``) on ``_08902_``'s net, which already carries 26.5 fF at a slew of 123 ps. The inverters were placed beside the ``valid_e5`` registers, 24 um (lane 2) and 39 um (lane 1) from the parity gates, whose nets also run to the ``st_perr`` registers at about (256, 102) um. The new branch slows those paths, and lane 1's setup miss at ``st_perr[1]`` grows from -39.6 to -57.9 ps. An inverter placed beside its parity gate, or one of a larger size, would load the net less. Neither was tried.

``make eco-slice-cases`` passes: the mirrored database fails with ``ECO_CELLS FAIL: 416 cells added or moved, over the limit of 300``, and the 300 ps clock with ``ECO_SLACK FAIL: worst setup slack through the squash gates -600.7 ps``. Note that the slack check fails on this database with its own clock too, so the second case shows nothing that the real run did not.

Sign-off
--------

The ``[frozen]`` table now names the start database through ``$base``, which defaults to the slice's base folder. With ``-D base=...`` the run compares the ECO with the copy. Its ``except`` list is this base's four removed gates. The first whole run kept ``FILLER*`` in the list and failed ``frozen`` on it:

::

    FAIL  frozen       6 of 7 items passed, 129 s
            fail listed: 1 frozen.except names that match no change: FILLER*

Fill is not counted by the placement comparison, so ``FILLER*`` was taken out of the list, and the whole run was repeated with the same figures. The repeated run gives **SIGNOFF FAIL**, not signed off, with 20 checks passed:

::

    PASS  frozen       7 of 7 items passed, 128 s
            note: placement: frozen.except allows 4 changes
    SIGNOFF FAIL imem_slice_eco (not signed off): 20 passed; failed: structure, routing, ir, slack, clocks, electrical, sdc, constrained, goals, record; not applicable: antenna, rebuilt, levels, faults

``frozen`` found no change in ports, pins, pin order, outline, clock tree or placement, and counts 16 cells added, 4 removed, 0 moved and 110 nets rerouted. ``equiv``, ``rtl``, ``bench`` (15 items, the squash test included), ``gatesim``, ``coverage``, ``mutants``, ``drc`` and ``lvs`` pass. The rows of the pending list are keyed to ``imem_slice``, so none covers ``imem_slice_eco``, and every failure counts. Checks that differ from the base's run (runs/r32, SIGNOFF OPEN, 21 passed):

===========  ============================================  ============================================
Check        Base (runs/r32)                               ECO
===========  ============================================  ============================================
frozen       not applicable                                passes, 7 of 7
routing      3 markers, M4 short and V4 short of           2 markers, M4 short of ``net938`` with
             ``net938`` with VDD and the macro, M4         bank 0's macro at (33.36, 29.96) um, M4
             spacing of ``net10235``                       spacing of ``net10235`` at (139.03, 34.48) um
lvs          6 of 7, short VDD to ``net938``               passes, 7 of 7
slack        setup -39.6 (48 endpoints, 444.5 in all),     setup -57.9 (47 endpoints, 447.9 in all),
             hold -10.7 SS, -0.17 FF, both modes           hold -11.0 SS, -1.03 FF, functional mode only
clocks       5 of 10, port skew 78.7 at SS                 1 of 5, port skew 78.4 at SS
structure    passes, ``test_mode`` listed                  fails: ``test_mode`` is an unread input
sdc          passes, 22 items                              fails: no ``[[timing.port]]`` for any port
constrained  passes, 19 items                              fails: ``scan_en`` held in every mode
record       not compared (``--record``)                   error: no row for ``imem_slice_eco``
===========  ============================================  ============================================

IR (1.20% on VDD, 1.11% on VSS), slew (9 pins at SS, 7 at TT, 14 at FF), clock slew (91.0 ps at TT) and the die-area goal are unchanged. Cell area is 5,431.3 um2 against 5,430.4, wire length 636,094 um against 635,830, and power 45.75 mW in both runs. The ``structure``, ``sdc`` and ``constrained`` failures and the single timed mode come from the ECO configuration, which has no ``[[mode]]``, ``[[timing.port]]`` or ``[[allow]]`` tables of its own. They do not come from the layout.

Not run or left open
--------------------

* No stage of the ECO stopped, so no script was changed. The only fix is the ``[frozen]`` table of ``signoff/imem_slice_eco.toml``.
* The setup miss through lane 2's squash gates (-12.7 ps) and the larger miss at ``st_perr[1]`` are left open. No placement or sizing of the inverters was tried.
* The ECO configuration was not given the base configuration's modes, port budgets or unread-input entry, and no pending rows were written for it. Its verdict therefore stays FAIL where the base's is OPEN.
* The run was not recorded (no ``--record``), and the hold and slew figures were not repaired after the ECO.
* The top was not built on the ECO slice.
