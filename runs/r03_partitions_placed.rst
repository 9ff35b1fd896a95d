Partitions placed at NSLOT = 40
===============================

Both partitions were taken through detailed placement from the files of commit 24d8f6a (``make place``), with setup repair after resizing, and timed at SS in a fresh STA session (``make report-imem_slice``, ``make report-imem_adu``). Clocks are ideal, so these figures carry no clock skew or insertion delay yet.

Results
-------

=====================================  ================  ================
Figure                                 ``imem_slice``    ``imem_adu``
=====================================  ================  ================
Outline (um)                           255.96 x 113.67   79.974 x 76.41
Placed cells                           34,044            22,476
Utilization as the plan defines it     43.6% of 10,235 um²   49.7% of 6,035 um²
Target utilization                     48%               52%
WNS / TNS at SS (ps)                   0 / 0             0 / 0
Worst setup slack (ps)                 +0.5              +64.6
Worst hold slack (ps)                  +9.2              +7.8
SLVT cells                             3                 0
Scan chains (flops each)               8 (586 to 587)    6 (588 to 589)
=====================================  ================  ================

From ``build/imem_slice/reports/place_timing.txt``:

::

    == imem_slice placed, SS 0.63 V 100 C, placement parasitics
    wns max 0.00
    tns max 0.00
    worst slack max 0.51
    worst slack min 9.23
    cells: 34044, LVT 34041, SLVT 3 (0.0%)

The slice's worst path starts at ``valid_e5[2]``, which fans out through three buffer levels (230 ps) to the priority logic of all 40 slots, and ends at ``u_merge/alu_ctl[103]``. One ``AOI21x1`` on it drives 21.9 fF with a 272 ps slew. This is the first place to look when the clock tree and routing take their share; one copy of the lane-valid register per bank group is the RTL remedy if sizing is not enough. The action-data unit's worst path is a port path with 64.6 ps to spare.

Decisions
---------

The action-data unit's outline was cut from the plan's 80 x 114 um to 79.974 x 76.41 um. At the plan's height it would have been placed at about 33% utilization, against a target of 52%. It hangs from the north strip, which leaves the middle column below it to the top's register block, as the plan draws it.

The floorplan check (``scripts/check_floorplan.tcl``) was extended to hold macros to the grid and apart, and every supply pin to a supply net. On the first placed slice this new check failed:

::

    FAIL  every supply pin on a supply net of its kind (11776 not: place10259/VDD place10259/VSS u_merge/place8794/VDD)

The buffers that setup repair adds after resizing were never tied to the supply nets. ``flow/common/place_repair.tcl`` now ends with ``global_connect``, and both partitions were placed again: the check passes on both, with the timing above unchanged.

Not run
-------

Clock tree, hold repair, routing, extraction and the sign-off timing at every corner are not run at this stage. The utilization is below the targets because the outline of the slice follows its twelve macros.
