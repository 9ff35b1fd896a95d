Action-data unit at its outline
===============================

This record rebuilds ``imem_adu`` at the outline of RTL freeze, 79.974 x 84.24 um (6,737 um2 against the goal of 6,738), with its broadcast pins spread over its whole height and pads in eight supply bands (top y 38.3 to 114.5 um, about 10 um apart, against four bands up to 24.5 um apart before), and runs its whole sign-off.

First build
-----------

Commands: ``make final-imem_adu NUM_CORES=4`` from synthesis at c959906 (the unit's flow files as committed there), then ``signoff run signoff/imem_adu.toml -j 4`` with signoff 1.6d.

=====================================  ==========================================
Stage                                  Figure
=====================================  ==========================================
Global route                           0 overflow at the adjustment of 0.15, 184,246 um of wire
Detailed route                         1,039, 30 and 0 violations after passes 0 to 2
Timing ECO                             setup +1.89 ps before, +8.44 ps after one cell to SLVT
Utilization (own script)               52.3%, within 2 points of 52%: PASS
SLVT share (own script)                79 of 25,876 cells, 0.31%: PASS
Scan shift simulation                  6 chains: PASS
Four-state gate-level check            311 cycles, no unknown control bit: PASS
=====================================  ==========================================

::

    SIGNOFF FAIL imem_adu (not signed off): 26 passed; failed: record; open: ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail drop/VSS: 5.9761 % (at most 1), 41.8 mV at hold7037 (34.479, 83.97)
    drop/VDD: 0.48457 % (at most 1), 3.39 mV at clkbuf_4_13__f_clk_regs (67.554, 60.48)
    fail core_area_um2: 6657.7, recorded as 6034.9 (within 121)
    fail die_area_um2: 6737, recorded as 6110.8 (within 122)
    setup_slack_ns=0.014769 hold_slack_ns=2.9e-05 power_mw=16.187 goals: 1 of 1 items passed

The new bands took the VDD drop from 1.26% to 0.48%. The VSS drop of 5.98% sits on the core's top row. The outline has an even number of rows, so the top rail is VSS, and the unit's VSS straps on M5 stop at the VSS rail below it (83.453 um): pdngen keeps them a row short of the north pins at the die edge. Only the two straps at the unit's sides, outside the pin field, reach the top rail (83.993 um), so the whole rail hung from its two ends. The record check failed because the outline changed from the run recorded in ``runs/signoff.csv``.

Fix: the core stops two rows below the north edge (309 rows, core top at 83.70 um), so that its top rail is VDD, which the VDD straps reach (aa35679). The die is unchanged.

Second build
------------

Commands: ``make final-imem_adu NUM_CORES=10`` from synthesis at aa35679 (the unit's flow files unchanged since), then ``signoff run signoff/imem_adu.toml -j 8 --record`` and, after the stale pending row was removed, ``signoff run signoff/imem_adu.toml -j 10 --record`` at 19b6e85, with signoff 1.6d.

=====================================  ==========================================  ==========================================
Figure                                 First build                                 Second build
=====================================  ==========================================  ==========================================
Rows, core top                         310, 83.97 um                               309, 83.70 um
Global route overflow                  0                                           0
Router violations                      0 (3 passes)                                0 (passes to 2, 75 min on 10 threads)
Setup at SS                            +14.8 ps                                    +10.8 ps
Hold                                   +0.03 ps                                    +0.45 ps at FF
IR drop, VDD and VSS                   0.48% and 5.98%                             0.46% and 0.50%
Power at TT                            16.19 mW                                    16.11 mW
Cell area, utilization (sign-off)      3,450 um2                                   3,441 um2, 52.3%
Utilization (own script)               52.3%                                       52.3%: PASS
SLVT share (own script)                0.31%                                       0.32%: PASS
DRC                                    0                                           0 (11,985 markers of rules that stock blocks break too)
Scan shift simulation                  PASS                                        PASS
=====================================  ==========================================  ==========================================

The first whole run of the second build failed only its IR check, on the pending row ``imem_adu:ir``, under which nothing failed any more (``nothing fails under the pending row imem_adu:ir: remove the row``). The row was removed and the run repeated:

::

    SIGNOFF PASS imem_adu: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The unit's hold at FF is thin (+0.45 ps, a scan input of the default table), because the repair margin of 5 ps is taken at the flow's estimate and the ECO swaps only for setup.
