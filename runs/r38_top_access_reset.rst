Top: access across a core reset, and a route ECO for the port clocks and the bypass wires
==========================================================================================

This record covers the top's RTL mend for a write that a core reset met (commit fdd437a), the two-cycle exception on the access sequencer's ``access_wdata`` paths (d50e030, 90d4a87), and a new run of the top on the routed partitions of runs/r37. The new layout had to come back at least to the sign-off figures of runs/r36 on core setup, port skew, output setup at ``byp_out``, hold and slew, on which the layout of runs/r37 was worse. The partitions were not rebuilt: their RTL, flow and databases are those of runs/r37.

Register map
------------

A ``DT_COMMIT`` or ``IW_BUF`` write that started on one of the last ``clk`` edges before the core reset was performed while ``iw_valid`` and ``dt_we`` in the register map, or ``command_valid`` in the slices and ``dt_we_q`` in ``u_adu``, were taking the reset. The command was dropped, and ``reg_ack`` still answered it after the release. The sequencer now also takes ``rst_dist_n``, the copy of the core reset that the partitions register once more, and makes the access in ``PERFORM`` only while neither it nor ``rst_core_n`` is asserted. Every reset register on the path of an access is then one edge clear of its command. An access that meets the reset returns to ``IDLE`` without an acknowledge and starts again from the held request after the release. The transfer times are unchanged.

Two sweeps of 34 rounds were added to ``+test=core_reset``: a ``DT_COMMIT`` read back through ``DT_FIELD0``, ``DT_FIELD1`` and ``DT_ADDR``, and an ``IW_BUF`` word committed after the release and checked at ``alu_ctl``. On the RTL of f2edf53 each fails 6 of its 34 rounds, those whose reset falls 6 to 9 ``clk`` cycles after ``reg_req`` rises::

    DT_COMMIT round 6 (rst_n low 8 clk cycles from 6 clk cycles after reg_req): entry 6 reads 0000002a 334b03ee 32b4be87, staged 0000003a ccb4fc11 cd4b4178
    IW_BUF round 7 (rst_n low 8 clk cycles from 7 clk cycles after reg_req): slice 3 bank 1 word 3 issues controls d93c91c1, written d9638074

On fdd437a both pass. ``signoff run signoff/zeolite_imem.toml --only lock,design,bench,coverage,mutants`` passes: 11 runs, 15.0 s of simulation, 99.13% of lines and 98.57% of branches, 29 of 30 mutants caught. The four-state reset check and the reset fan-out check pass.

The sequencer loads ``access_wdata`` when it starts an access and reads it only in ``PERFORM``, two edges later, so the functional constraints now give those paths two cycles. ``make multicycle`` asserts this in all eleven runs of the bench (11,498 ``PERFORM`` cycles, 11,501 loads, 10,586 captures, shortest load to capture two edges) and fails in all eleven on ``tests/cases/multicycle_early_use.patch``.

Flow
----

* Hold is repaired up to the inputs of every partition whose views come from its routed database (``HOLD_REPAIR_PARTITIONS``). On runs/r37 the slices' scan inputs missed hold by up to 198.8 ps at SS and ``st_clear`` and ``iw_valid`` of ``u_slice1`` by up to 66.7 ps, which only the top's wiring can give.
* A route ECO after the detailed route (``flow/common/hold_eco.tcl`` with ``flow/zeolite_imem/route_eco/clock_trim.tcl`` and ``bypass_split.tcl``) works from an extraction of the route. Its figures matched sign-off's on runs/r37 (port registers from 488.1 to 635.1 ps at SS in both).

  * The clock trim delays the early port registers (the 1,024 bypass registers and the core chains' end registers) with ``BUFx4`` buffers ahead of their leaf buffers, the least delay that brings all within 34.4 ps of their new mean. On runs/r37 one group of bypass leaves came 65 ps after the mean behind a clock net that the route laid 265 um long, against 28 ps on the global route's estimate. That group set the port skew, and its registers the output setup at ``byp_out``.
  * The bypass split gives each bypass net whose loads read over 290 ps of slew at SS one more ``BUFx12f`` repeater halfway along its wire. One repeater a hop leaves up to 300 um of M6 and M7 at about 12 ohm/um, and ``u_byp_a.q[266]/D`` read 546 ps on runs/r37, where its input setup missed by 54.1 ps behind the regmap's 55.1 ps.
  * Hold is then repaired from a second extraction, the new cells are legalized with every other cell fixed, and their nets are routed again.

The ECO was rehearsed on the routed top of runs/r37 at 4 threads: 81 trim buffers, 606 split repeaters and 469 hold buffers, and its detailed route went from 11,578 violations after pass 0 to 195 after pass 1 when it was stopped. It was not signed off.

Run
---

``make final-zeolite_imem NUM_CORES=8`` from the tree of 90d4a87 through the detailed route, then the route ECO and the final stage from b6624be with the fix of af9086c (the first ECO stopped on a clock net whose name did not resolve, before it changed anything). The partitions' views are those of runs/r37. Synthesis to the clock tree took 13 minutes. After the tree, 888 hold buffers left hold at -20.9 ps on the placement's estimate, with the slices' scan inputs now repaired. The repair on the global route ended at setup -25.1 ps at SS (3 endpoints, at ``byp_out``), hold +5.2 ps with the partitions' inputs included, and 43 slew pins (before it: -109.7 ps, -17.4 ps and 313). The detailed route went from 10,800 violations after pass 0 to 735, 301, 23, 13, 13, 1, 1 and 0 after pass 8, in 62 minutes at 8 threads with other jobs on the machine, 19.2 GB at most, for 1,333,639 um of wire and 241,686 vias.

When ``make`` was started again for the ECO stage it found the tree's settings file rewritten and ran the clock tree once more. The new ``4_1_cts.odb`` had the same SHA-1 as the first (``36b7ed6e...``), so the stage was stopped before the global route and the later stages' databases were kept, with their dates set back behind it.

The ECO on the route (``logs/5_2_hold_eco.log``): the port registers read from 471.6 to 631.7 ps at SS (-98.5 to +61.6 ps of their mean) before it, and the trim chose a floor 51.8 ps below the latest register and put in 73 buffers for an expected -17.4 to +34.2 ps. The split put 592 repeaters on nets with loads over 290 ps, and the hold repair 139 buffers (56 endpoints at FF had gone below 0). Its route took 1,501 nets from 10,715 violations after pass 0 to 233, 119, 4 and 0, and the whole stage took 49 minutes.

.. image:: img/zeolite_imem_r38_routed.png

Sign-off
--------

``signoff run signoff/zeolite_imem.toml -j 10 --record`` on the final database (signoff 1.6d, 32 minutes, most of it DRC)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 29 pins over; worst u_regmap/_1936_/Y 0.477 ns (at most 0.32), u_regmap/_1923_/Y 0.4402 ns (at most 0.32)
    OPEN  slack        26 of 36 items passed
            fail setup/func/SS: -0.07076 ns (at least 0), byp_in[285] to u_byp_a.q[285]$_DFF_P_/D; 4 of 5269 endpoints miss, by 0.11 ns in all
            fail output_setup/func/SS: -0.093094 ns (at least 0), u_byp_b.q[265]$_DFF_P_/QN to byp_out[265]; 102 of 5707 endpoints miss, by 2.934 ns in all
            fail hold/func/SS: -0.015468 ns (at least 0), byp_in[46] to u_byp_a.q[46]$_DFF_P_/D; 3 of 5188 endpoints miss, by 0.03587 ns in all
            fail hold/func/FF: -0.025151 ns (at least 0), byp_in[46] to u_byp_a.q[46]$_DFF_P_/D; 25 of 5188 endpoints miss, by 0.1287 ns in all
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.050315 ns (at most 0.0444), u_byp_b.q[508]$_DFF_P_/CLK at 0.6231, mean 0.5728; 29 of 1027 port registers over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5847 % (at most 2), 18.1 mV at u_byp_b.q[144]$_DFF_P_ (1013.72, 44.82)
            fail drop/VSS: 2.6029 % (at most 2), 18.2 mV at _1637_ (312.093, 40.77)
    OPEN  drc          3 of 4 items passed
            fail rule/M6.W.2: 1059 of 'Max. vertical width of M6 : 640nm' at (622.79, 137.14) in zeolite_imem, ...
    SIGNOFF OPEN zeolite_imem (not signed off): 22 passed; open: ir, drc, slack, clocks, electrical, levels, goals

Routing, LVS, equivalence, crossings, gate-level simulation, bench, coverage, mutants, exceptions and SDC pass. The levels check is open because the slice is, and because the partitions' reports predate the RTL change (both were run again after this record's top run). The project's own checks on this database: ``make ir-sources-zeolite_imem`` gives IR_SOURCES PASS, the scan shift simulation passes all 42 chains (422 s) and, with ``tests/cases/scan_shift_top_broken.txt``, fails exactly chains 9, 33, 38, 40 and 41, and the SLVT share is 0.84% of the cells (152 of 17,992).

================================  ============================  ============================  ============================
Figure (sign-off at SS)           runs/r36                      runs/r37                      This record
================================  ============================  ============================  ============================
Setup, core                       met                           -55.1 ps (6), ``u_regmap``    -70.8 ps (4), ``byp_in[285]``
Port skew                         63.6 ps (1 register)          82.3 ps (102)                 50.3 ps (29)
Output setup, ``byp_out``         -108.4 ps (119)               -111.6 ps (73)                -93.1 ps (102)
Hold, SS / FF                     -196.5 / -145.5 ps            -198.8 / -141.4 ps            -15.5 / -25.2 ps
Slew pins                         352                           361                           29
IR drop, VDD / VSS                3.59 / 3.36%                  3.10 / 3.05%                  2.58 / 2.60%
DRC (M6.W.2)                      1,048                         1,026                         1,059
================================  ============================  ============================  ============================

The register map's miss is gone, and hold, slew, output setup and the worst port skew are better than in both earlier layouts. Core setup is not: three ``byp_in`` bits still miss at SS (-70.8, -16.7 and -15.0 ps), and 29 port registers lie over the limit against one in runs/r36. ``byp_in[285]`` runs from its port buffer through its hop repeater (145.8 ps with the wire ahead of it) and its split repeater (160.2 ps) to ``u_byp_a.q[285]``, whose clock the trim left 21 ps before the mean. The split repeater's input still reads 305.9 ps of slew, and the wire from the port buffer 274.8 ps, both under or just over the threshold at which the split had read them. The port skew's misses are the bypass registers of the latest group, 50.3 ps after the mean. Sign-off counts that mean over all 1,482 registers on ``clk`` (0.5728 ns), while the trim planned against the mean of the port registers alone (597.4 ps expected), so its plan of +34.2 ps was measured from the wrong reference. The trim must take the mean of every register on the clock, as ``mean_clock_arrival`` gives it. The remaining hold misses are ``byp_in`` bits into stage A at 3 endpoints at SS and 25 at FF, where the split shortened the wires after the first hold repair had read them. The worst slew pins are now two gates inside ``u_regmap`` (0.477 ns).

Second ECO round, taken out again
---------------------------------

Commit 23b84e3 added a second round after the ECO (``flow/zeolite_imem/route_eco/setup_split.tcl``): each stage A input with setup slack under 10 ps in the round's own extraction got one more repeater on the wire of its path whose load had the largest slew. It put 5 repeaters (``byp_in[285]``, ``[320]``, ``[286]``, ``[289]`` and ``[266]``) and 21 hold buffers, and its route went from 418 violations after pass 0 to 7, 4 and 0 in 48 minutes. Sign-off's timing checks on that database (the run was stopped after them, so it left no record) read::

    fail setup/func/SS: -0.091105 ns (at least 0), byp_in[285] to u_byp_a.q[285]$_DFF_P_/D; 3 of 5269 endpoints miss, by 0.1354 ns in all
    fail output_setup/func/SS: -0.093094 ns (at least 0), u_byp_b.q[265]$_DFF_P_/QN to byp_out[265]; 102 of 5707 endpoints miss, by 2.934 ns in all
    fail hold/func/FF: -0.007533 ns (at least 0), byp_in[87] to u_byp_a.q[87]$_DFF_P_/D; 12 of 5188 endpoints miss, by 0.0388 ns in all

Hold at SS passed, but ``byp_in[285]`` got 20.3 ps slower. For that bit the round chose the wire from the hop repeater to the first split repeater, which was too short for another repeater to gain, while the longer wire from the port buffer, at 274.8 ps of slew, stayed as it was. Commit 40cfabf takes the round out of the flow. The script stays in the tree, outside the build, and runs at 23b84e3. The build folder was put back to the databases of this record's ECO, which the flow of 40cfabf makes.

What was not run
----------------

* The flat timing check and the whole ``make signoff`` target.
* The DRC markers at the west edge of ``u_adu`` and the IR drop were not worked on.
