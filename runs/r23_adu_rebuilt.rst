Action-data unit rebuilt on the taller top
==========================================

The supply bands of ``flow/common/supply.tcl`` moved with the slice's taller band (runs/r21), so every partition's floorplan inputs changed and the unit was built again from synthesis. Its layout in its own coordinates is that of runs/r20: the bands keep their 21.6 um pitch and the unit hangs from the top's north strip.

Commands: ``make NUM_CORES=4 final-imem_adu`` in a fresh build folder, from the unit's flow files as committed at bcc6dbe (unchanged to 57fc181), then ``signoff run signoff/imem_adu.toml -j 4`` at 5a5d1aa with signoff 1.6d, and the project's own scripts on the final database.

=====================================  ==========================================  ==========================================
Figure                                 runs/r20 (10 threads)                       This build (4 threads)
=====================================  ==========================================  ==========================================
Global route overflow                  0                                           0
Router violations by pass              0 after pass 2                              9,367, 1,438, 1,011, 11, 2, 2, 0 (7 passes, 2 h 43 min)
Setup at SS (sign-off)                 +10.8 ps                                    +10.8 ps
Hold at FF (sign-off)                  +0.45 ps                                    +0.45 ps
Power at TT                            16.11 mW                                    16.11 mW
Cell area                              3,441 um2                                   3,440.5 um2
Utilization (own script)               52.3%                                       52.3%: PASS
SLVT share (own script)                0.32%                                       82 of 25,747 cells, 0.32%: PASS
Four-state gate-level check            PASS                                        311 cycles, no unknown control bit: PASS
Scan shift simulation                  PASS                                        every chain: PASS
=====================================  ==========================================  ==========================================

::

    PASS  routing      6 of 6 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 1959 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS imem_adu: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The detailed router took seven passes at 4 threads where it took three at 10, so its result depends on the thread count as well as on the inputs. The sign-off figures came out the same, and the record check passed against the figures recorded by runs/r20.

Repeated on a new build machine
-------------------------------

The build machine was replaced, and its build folder lost, after runs/r30. The unit was built again from scratch at 9c1ff36 (the unit's flow files as at 5a5d1aa) with the same commands, ``make NUM_CORES=4 final-imem_adu`` and ``signoff run signoff/imem_adu.toml -j 4``, beside the slice's route on 14 threads. The router's passes repeated this record's exactly (9,367, 1,438, 1,011, 11, 2, 2 and 0 violations after passes 0 to 6), and the run ended ``SIGNOFF PASS imem_adu: 28 passed`` with the figures of the table above: setup +10.8 ps (``setup_slack_ns=0.010833``), hold +0.45 ps at FF (``hold_slack_ns=0.000451``), cell area 3,440.5 um2 and power 16.109 mW; the wire length was 144,830 um. The whole flow took 67 minutes, where this record's route alone took 2 h 43 min.
