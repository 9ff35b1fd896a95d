Slice bank-group regions
========================

The slice's global route overflowed by 64,599, four fifths of it over the macros (runs/r05_partitions_routed.rst). The placer spreads the merge logic over all three group channels, and a net between two channels can only cross a macro column on M5, or go round through the north or south band. The idea tried here was to hold each bank group's S1 read registers (``read_s1``, slots 16b to 16b+15) in its own channel and its ``alu_ctl`` registers in the south band below it, so that the merge logic between them has no reason to leave its group.

Run
---

A scratch copy of commit 2b32916 with one more placement hook, run before global placement: for each bank group, an inclusive ``dbRegion`` with two boxes (the channel between the group's macro columns, and the south band under the group) and a ``dbGroup`` holding the group's flops, found by name and slot number (1,472, 1,472 and 736 flops). ``make place-imem_slice`` then stopped in global placement:

::

    [INFO GPL-0016] Core area:                   28907.883 um^2
    [INFO GPL-0017] Fixed instances area:        27558.533 um^2
    [INFO GPL-0018] Movable instances area:       3102.210 um^2
    [INFO GPL-0019] Utilization:                   229.904 %
    [ERROR GPL-0301] Utilization 229.904 % exceeds 100%.

Diagnosis
---------

The global placer charges every region's area to the rest of the design as if it were blocked, whatever the region's type. The three regions cover about 7,900 um² of the 10,235 um² outside the macros, so the 26,000 cells outside the groups were left 1,349 um². Regions large enough to hold a group's logic therefore cannot be used in the slice. The next attempt places the S1 and ``alu_ctl`` registers by script at their pins and holds them while the rest is placed, which is what the plan's floorplan describes, or opens M6 over the partitions. Neither has been run. The hook was not committed.
