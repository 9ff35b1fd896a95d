Slice placement and setup repair
================================

The first placement of ``imem_slice`` (``NSLOT`` = 48, RTL a4af228) ran the stock ORFS placement, whose resize step repairs only slew, capacitance and fanout.

Result
------

A fresh STA session at SS (0.63 V, 100 C) with placement parasitics, 5% derates and 27 ps uncertainty, ideal clocks:

::

    wns max -49.48
    tns max -419.98
    worst slack min 11.54

The worst paths ran from the lane-valid E5 registers through the buffer trees that fan them out to every slot's priority logic, into the ``alu_ctl`` registers.

Fix
---

``flow/common/place_repair.tcl`` runs ``repair_timing -setup`` at the slow corner after the resize step, before detailed placement (``POST_RESIZE_TCL``). Hold repair waits for the clock tree.

=======================  ============  ============
Run                      WNS (ps)      TNS (ps)
=======================  ============  ============
stock placement          -49.5         -420.0
with setup repair        -28.1         -344.5
=======================  ============  ============

Both runs are at ``NSLOT`` = 48. The run at ``NSLOT`` = 40 is in the partitions' placement record.
