Slice registers held at their pins
===================================

After the bank-group regions failed (runs/r06_slice_group_regions.rst), the slice's S1 read registers and its ``alu_ctl`` registers were placed by script before global placement and held there (``FIRM``), so that each group's merge logic would settle between its own anchors. The run was made on a scratch copy of commit 2b32916 with one more hook (``PRE_GLOBAL_PLACE_TCL``), which was not committed. Both placements were then routed globally in fresh sessions with the same settings (M2 to M5, adjustment 0.15, ``-allow_congestion``, five congestion iterations, no clock tree), so the two columns below compare with each other but not with runs/r05.

The hook put each of the 2,400 S1 registers in its group's channel, at the row of the read-data pin that drives it, packed from the side of its own macro column (960, 960 and 480 a channel). It put the 32 ``alu_ctl`` registers of each ALU in two columns of 16 rows in the south band, under that ALU's 6.4 um span of pins. None overlapped, and the detailed placer left all 3,680 where they were.

Results
-------

=============================  ==============  ==============
Figure                         Not anchored    Anchored
=============================  ==============  ==============
Overflow, M2                   63,677          132,111
Overflow, M3                   80,228          132,714
Overflow, M4                   25,399          44,443
Overflow, M5                   8,436           11,896
Overflow, total                177,740         321,164
Wire length (um)               683,703         859,634
Placed cells                   34,044          35,998
Worst setup slack at SS (ps)   +0.5            -20.8 (a scan-chain end)
=============================  ==============  ==============

About 77% of the overflow that the congestion reports list lies over the macros in both runs, mostly on M2 and M3, which the SRAM's LEF obstructs.

Diagnosis
---------

The anchors moved the long wires instead of removing them. Without them, the placer had pulled many S1 registers into the south band, and the read-data nets from the macros made half of the horizontal overflow over the macros. With them, each S1 output has to run from its read-data band down to the south band and along it, because the merge logic still sits in the south band (12,886 of 17,767 merge cells). It is held there by the ``alu_ctl`` registers and by ``field_e5``, which feeds all 40 slots. The S1 output nets grew from about 19,800 to 46,600 um, and timing repair added 1,950 cells whose nets cross the macros too.

The plan's pin order adds to it. The 40 ALUs take 6.4 um each across the whole south edge, while the bank groups repeat every 85.3 um, so bank 1's ALU pins run from x 102 to 205 um, under both neighbouring groups' macro columns. Each group's 960 read-data bits must then spread about 100 um along a 13 um band that also carries the 256-bit field bus, which is far more than its M2 and M4 tracks.

Next
----

Two ways remain, and neither has been run. One keeps each group's merge, immediate select and ``alu_ctl`` registers in its own channel, where the read data already is, so that only the 32-bit result of each slot (512 bits a group) and the field bus cross the south band. The other is a plan change: a horizontal layer over the partitions (M6), which the locked routing limit of the partitions (M5) does not allow, or ALU pins grouped under their own bank group, which the requirements' pin rule (each slice's ALU pins within its own span) allows but the plan's ALU order does not.
