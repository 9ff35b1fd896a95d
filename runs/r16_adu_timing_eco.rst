Action-data unit: timing ECO on the routed database
===================================================

The routed ``imem_adu`` of runs/r14_adu_routed.rst missed setup by 0.15 ps at one endpoint (``adata_e1[144]`` to ``scan_out[1]`` at SS in the functional mode). This record adds a scripted ECO stage to the partitions' final stage and runs it on that routed database, then runs the whole sign-off again. The database is the routed ``5_2_route.odb`` of r14 (build of 0629aa3); only the final stage was run again, with ``make final-imem_adu NUM_CORES=3`` at commit 4992743. The sign-off run is ``signoff run signoff/imem_adu.toml -j 3 --record`` at the same commit, with signoff 1.6d.

The ECO stage
-------------

``flow/common/eco_timing.tcl`` is sourced as the final report's ``PRE_FINAL_REPORT_TCL`` on the filled, routed database, before the final database, DEF, netlist and GDS are written. It reads the functional SDC again with the tree built (port budgets follow the tree, as in sign-off), extracts the routed database with the flow's RCX rules, and times both corners. Every cell that drives the data part of a setup path at the slow corner that ends within 5 ps of a miss, and misses by at most 30 ps, moves from its LVT cell to the SLVT cell of the same footprint, so no wire moves. It repeats that for up to six rounds, then takes back any swap that lies on a hold path that now misses at the fast corner. Each swap is printed in the log (``6_report.log``).

::

    eco: margin 5.0 ps, window 30.0 ps, at most 6 rounds of 2000 endpoints
    eco: before, setup -1.04 ps at slow, hold 1.96 ps at fast
    eco: round 1, 5 endpoints within the margin, 6 cells to SLVT, setup now 3.39 ps
    eco: round 2, 2 endpoints within the margin, 0 cells to SLVT, setup now 3.39 ps
    eco: swapped adata_e1\[144\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
    eco: swapped scan_out_buffer_1 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    ...
    eco: 6 cells swapped to SLVT
    eco: after, setup 3.39 ps at slow, hold 1.96 ps at fast

The six cells are the launching flop and port buffer of the missing path and four scan-input buffers of the paths within the margin.

A first version extracted in the final report's own session. Its database failed sign-off's ``routing`` (11 rule items, 1,941 corner-spacing markers on M3 alone) and ``lvs`` (3 wires of the database missing from the GDS), while the database before the ECO (``6_1_fill.odb``, the same wires) passed ``routing`` in a run of its own. Extraction in that session had rewritten the routed wires that the final database then kept. The stage now writes a copy of the database, extracts it in a session of its own and reads the parasitics back (commit 4992743). The same run also showed that on the slice, whose worst paths miss by 666 ps, the swap gains nothing (5,700 swaps for 0.04 ps), so paths that miss by more than 30 ps are left to repair before routing.

Sign-off
--------

::

    SIGNOFF OPEN imem_adu (not signed off): 25 passed; open: ir; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    OPEN  ir    drop/VDD: 1.2593 % (at most 1), 8.81 mV at output954 (79.515, 59.4)
    OPEN  ir    drop/VSS: 1.1881 % (at most 1), 8.32 mV at output955 (79.299, 59.13)

Every check but IR passes: ``slack`` 30 of 30, ``routing`` 6 of 6, ``lvs`` 7 of 7, ``drc`` 3 of 3. The pending row for the setup miss was removed. The IR drop is unchanged, since the ECO moves no supply; its cause and remedy are in runs/r14.

=====================================  =====================  =====================
Figure                                 runs/r14               this run
=====================================  =====================  =====================
Setup, worst, SS                       -0.15 ps (scan_out[1]) +5.5 ps
Hold, worst, FF                        +2.1 ps                +2.1 ps
Power                                  16.05 mW               16.05 mW
Clock skew                             28.2 ps                28.2 ps
IR drop, VDD                           1.26%                  1.26%
SLVT cells                             0.25%                  0.27% (70 of 25,653)
=====================================  =====================  =====================

Own scripts on the new final database (``build/own``): utilization 57.3% against 52% (fails, listed in ``tests/pending``), SLVT 0.27% of cells (passes); the scan shift simulation and the four-state gate-level check are given in the README's table of targets.

Not run or left open
--------------------

* The IR drop (1.26% against 1%) is left open: one more supply pad band near 112 um, which needs the unit rebuilt from its floorplan, has not been made.
* Only the functional mode is timed in the ECO. Sign-off found no miss in the scan-shift mode either (setup +4,730 ps at SS, hold +2.1 ps at FF).
