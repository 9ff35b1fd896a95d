Register-port handshake across resets, every level rebuilt on a new build machine
==================================================================================

The top's register-port handshake made a transfer twice across a core reset: once when ``reg_req`` was still held after its acknowledge, and once when a request was waiting while the core reset passed. The cause was that the two sides of the handshake were each reset by both resets, released on different clocks, and did not agree afterwards on whether the transfer had been made. This record covers the mend (commit 94fd119), its tests, and the rebuild of every level from a clean build folder on a new build machine with that RTL, then a whole sign-off run of each level with ``--record``. The partitions were built from the tree of f732cb9 (their flow and RTL are the same at 6cc0324), and the top from the tree of 6cc0324.

Mend
----

Both sides of the handshake now take only the register-port reset. A core reset holds ``reg_ack`` low and blocks a new answer until its release, and a transfer that was answered is marked, so that it is not taken again while ``reg_req`` stays high. The access sequencer starts no access while the core is in reset, and finishes one that is under way. After a register-port reset, the register-port side takes no request until it has seen the core side's reset through a new two-stage synchronizer, since with a slow ``clk`` the core side could otherwise finish an abandoned access after the register-port side has left reset. The transfer time at the rated clocks is unchanged.

The three new sweeps of ``+test=core_reset`` fail on the RTL of f732cb9 and pass on 94fd119:

==================================================  ==========================================================================  ========
Sweep                                               On f732cb9                                                                  94fd119
==================================================  ==========================================================================  ========
Held ``DT_STAGE0`` write, next transfer at once     ``read of 0x0040 returned 0x09129c06, model 0xf6ed63f9`` (the old value)    pass
Held ``IW_STATUS`` clear and held ``IW_COMMIT``     ``register 0x0018: read 0x00000000, expected 0x00010000``                   pass
Commit waiting across a 4 or 7 cycle core reset     ``IW_STATUS reads 0x00010101 after a commit to slice 0`` (10 of 32 rounds)  pass
==================================================  ==========================================================================  ========

``signoff run signoff/zeolite_imem.toml --only lock,design,bench,coverage,mutants``: all pass, bench 15 of 15 (latency 6, bypass 2), lines 99.1%, branches 98.6%, mutants 29 of 30. The reset fan-out and four-state reset checks pass, and both fail on ``tests/cases/reset_async_fanout.patch``, refreshed for the new reset structure.

Partitions
----------

``make final-imem_slice NUM_CORES=10`` through the detailed route, then ``make final-imem_slice NUM_CORES=6`` for the hold ECO and the final stage, the thread counts of runs/r32 and runs/r35, and ``make final-imem_adu NUM_CORES=4``. The slice's flow is that of runs/r35, run b, and the slice reproduced it exactly: the detailed router's count after each of its 33 passes equals the table of runs/r32 (28,720 after pass 0, 3 after pass 32), the hold ECO inserted 1,029 buffers (hold then -24.31 ps at fast with 19 endpoints below 0, setup -80.62 ps at slow), and its route went 2,661, 373, 307, 40, 12, 11, 11 and then 3 for the rest. Times on this machine, with other jobs on up to 10 of its cores: global route 33.2 min, detailed route 72.7 min, hold ECO and its route 42 min. The unit's route took 68 min at 4 threads.

Whole sign-off runs with ``--record`` (signoff 1.6d):

* ``imem_adu``: **SIGNOFF PASS**, 27 checks pass, with the figures of runs/r23 (setup +10.8 ps, hold +0.45 ps, power 16.1 mW). The die-area goal now passes at 6,737 um2.
* ``imem_slice``: SIGNOFF OPEN, 22 checks pass, open on the pending rows of runs/r35 with the same figures: routing (3 markers) and LVS (1 short) on ``net10235``, setup -38.4 ps at SS (50 endpoints), hold -12.3 ps at SS and -7.5 ps at FF, port skew 78.7 ps, 12 slew pins at SS, and the die-area goal. IR and DRC pass.

Top
---

``make abstracts-zeolite_imem`` and ``make final-zeolite_imem NUM_CORES=8`` (the thread count of runs/r36) on the routed partitions of this record, with the RTL of 94fd119 (the top's own flops change in ``u_regport`` only). The flow is that of runs/r36. Global route 19.4 min with 0 overflow. After the route repair, setup at SS stood at +0.5 ps (-95.3 ps before it), hold without the partitions' inputs at +0.9 ps, and 23 slew pins (runs/r36: -24.2 ps, +5.0 ps and 36). The router went from 10,737 violations after pass 0 to 639, 299, 29, 17, 17, 1, 1 and 0 after pass 8, in 47.7 min at 8 threads, 20.7 GB at most. That gave 1,334,462 um of wire and 236,918 vias. Fill, the final report and the GDS merge took 3 min.

.. image:: img/zeolite_imem_r37_routed.png

The project's own top-level checks on the routed top (``make ir-sources-zeolite_imem``, ``scripts/scan_shift_sim.sh``):

* IR sources: ``IR_SOURCES PASS``, with 61 VDD straps (x 6.816 to 1,302.816 um) and 62 VSS straps (x 4.216 to 1,321.816 um), both at 21.6 um, for 427 and 434 points.
* Scan shift through the top with the partitions' routed netlists: 42 of 42 chains pass, in 396 s. With ``tests/cases/scan_shift_top_broken.txt`` and ``--expect-fail``, chains 9, 33, 38, 40 and 41 fail as broken and the other 37 pass, in 439 s.

Whole sign-off run with ``--record`` (``signoff run signoff/zeolite_imem.toml -j 12``)::

    OPEN  drc          3 of 4 items passed
            fail rule/M6.W.2: 1026 of 'Max. vertical width of M6 : 640nm' at (622.60, 52.63) in zeolite_imem, (622.79, 54.73) ...
    OPEN  slack        27 of 36 items passed
            fail setup/func/SS: -0.055085 ns (at least 0), u_regmap/access_wdata[4]$_DFF_P_/QN to u_regmap/iw_valid[2]$_SDFF_PN0_/D; 6 of 5269 endpoints miss
            fail output_setup/func/SS: -0.11164 ns (at least 0), u_byp_b.q[150]$_DFF_P_/QN to byp_out[150]; 73 of 5707 endpoints miss
            fail hold/func/SS: -0.19881 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 56 of 5188 endpoints miss
            fail hold/func/FF: -0.14139 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 98 of 5188 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 361 pins over; worst byp_b_hop_repeater_253/A 0.5681 ns (at most 0.32)
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.082309 ns (at most 0.0444), u_regmap/st_clear[11]$_SDFF_PN0_/CLK at 0.4881, mean 0.5704; 102 of 1027 port registers over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.1 % (at most 2), 21.7 mV at _2133_ (1019.33, 45.36)
            fail drop/VSS: 3.0493 % (at most 2), 21.3 mV at clkbuf_1_1_3_clk_regs (710.424, 65.07)
    SIGNOFF OPEN zeolite_imem (not signed off): 22 passed; open: ir, drc, slack, clocks, electrical, levels, goals

Routing, LVS, equivalence, crossings, gate-level simulation, bench, coverage and mutants pass. The run took 29 minutes at 12 cores, most of it in DRC. The pending rows of the top were rewritten with these figures after the run. The run itself was judged against the rows of runs/r36, which cover the same checks.

================================  ================================  ================================
Figure (sign-off)                 runs/r36                          This record
================================  ================================  ================================
Routing, LVS                      pass                              pass
DRC                               1,048 M6.W.2                      1,026 M6.W.2
Setup at SS (core)                met                               -55.1 ps, 6 endpoints in u_regmap
Output setup at SS                -108.4 ps (119)                   -111.6 ps (73)
Hold at SS / FF                   -196.5 / -145.5 ps                -198.8 / -141.4 ps
Slew pins at SS                   352                               361
Port skew at SS                   63.6 ps (1 register)              82.3 ps (102 registers)
Clock slew at TT                  70.8 ps                           pass
IR drop, VDD / VSS                3.59 / 3.36%                      3.10 / 3.05%
================================  ================================  ================================

The new setup miss lies inside the register map: from ``access_wdata[4]`` through the commit decode (``blocked``, ``send``) to ``iw_valid[2]``, on cells that the placement spread along the strips. The access sequencer loads ``access_wdata`` on the edge after ``start`` and uses it in ``PERFORM``, two cycles later, so the path has two cycles by construction, but the constraints time it in one. A multicycle exception needs a testbench assertion and a new run of the top, and was not made here. The port-skew misses are 102 register-map and bypass registers whose clock arrives up to 82 ps off the mean of the port registers, against one register in runs/r36. Hold at the slices' scan inputs, output setup at ``byp_out`` and the slew at the bypass strip repeaters are the misses of runs/r36, at about the same figures. The IR drop is lower now that every M9 strap has a source (runs/r36 had none east of x 1,151.6 um), and it still misses in the channel west of ``u_slice3`` and at the clock trunk beside ``u_adu``.

What was not run
----------------

* The flat timing check (``scripts/flat_timing.sh``) and the whole ``make signoff`` target were not run. Its steps were run one by one as this record gives.
* The parity-squash ECO on the routed slice was not run again, because the base slice is not signed off (runs/r34 rehearsed it on the slice of runs/r32).
* Hand-off views were not written.
