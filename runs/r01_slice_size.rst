Slice size and NSLOT
====================

The first synthesis of every level was run at full size to replace the plan's cell estimates. The slice came out well above its planned 24,000 cells, so ``NSLOT`` was set within the accepted 40 to 48.

Runs
----

Hierarchical ORFS synthesis of ``imem_slice`` (yosys with ABC, LVT, ``DFFHQx4`` barred), counts from ``synth_stat.txt``. Each macro counts as one cell.

==================================  ======  ======  =====  =========  ==============
RTL                                 NSLOT   Cells   Flops  BUFx2      Chip area (um²)
==================================  ======  ======  =====  =========  ==============
a4af228 (multiplexer-chain merge)   48      32,642  5,549  3,395      22,551
91f6160 (AND-OR merge)              48      33,787  5,549  3,441      22,639
91f6160 (AND-OR merge)              40      28,342  4,813  2,779      n/a
6dfa945 (squash-flag registers)     40      28,849  4,821  2,852      21,987
==================================  ======  ======  =====  =========  ==============

A generic yosys mapping of the merge (flattened, without ABC's buffering) went from 31,341 to 20,034 cells at ``NSLOT`` = 48 with the AND-OR rewrite, but the flow's own synthesis with ABC and its buffering gave about the same count as before, so the decision was taken on the flow's figures.

Decision
--------

``NSLOT`` = 40 comes nearest 24,000 within the accepted range, so it is used. The specification's planned size for the slice is corrected to 28,000 cells. The block then issues 160 ALU operations a cycle, which is the locked minimum of the throughput goal. The slice has 8 scan chains and the top 42.

Not checked
-----------

The counts include the inverters at the ``QN`` output of the ASAP7 flip-flops and the buffers that ABC inserts. The size check of the sign-off command, which leaves out buffers and ties, was not run yet.
