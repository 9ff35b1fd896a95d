Slice routed, first full pass
=============================

This is the slice of the new outline (runs/r10_slice_floorplan.rst) taken through the main build toward GDS with ``make final-imem_slice NUM_CORES=6`` from synthesis. It stopped in detailed routing, so the picture, the sign-off run and the project's scripts on the routed database did not run. The flow's settings are those of commit d3af8c5. Two runs stopped on the way and were fixed before this one:

* The tree step's legalization failed (DPL-0036) on delay buffers that the tree builder had moved off the macros onto their top edge, where there was no row. With the clock pin on the north edge the first branches ran along the top, and with it on the south edge the delay buffers still went there. The macro rows now stand 2.016 um lower, which leaves five rows above them (commits be930b4 and 361907f).
* Global routing stopped twice. Its own incremental route after power recovery ended on congestion (GRT-0116), and the antenna step after it, which finds no diode cell in the kit, left nothing for the parasitic estimate (EST-0005). For the slice only, the hook now routes with one congestion iteration, gives the incremental route ``-allow_congestion`` and skips that antenna step (commits 1486c18, 787f6d4, d3af8c5).

Clock tree
----------

The SRAM clock pins were held off the net while the tree was built and hung on register leaves after it, 80 ps ahead of the registers (``SRAM_CLOCK_LEAD``). Timing was then repaired at both corners from the propagated clocks (``flow/common/cts_post.tcl``):

::

    clock tree: mean insertion delay 372.6 ps at slow, 238.1 ps at fast
    [INFO RSZ-0046] Found 1422 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3095 hold buffers.
    worst slack max -51.2
    worst slack min -21.5
    tns max -144.6

``report_clock_skew`` gives 282.5 ps at SS and 311.4 ps at FF. It counts the SRAMs' early clock and the gated read and write-buffer trees with the registers, so it is not the skew between ordinary registers. The action-data unit was built to 356 ps, 17 ps below this slice's mean.

Placed and after the tree, by region (standard-cell area over the area of the rows):

=========================  ===========  ==================
Region                     Placed       After the tree
=========================  ===========  ==================
Band under the macros      36.6%        38.2%
Group channels             37.9%        43.3%
Five rows above the macros 22.6%        44.4%
=========================  ===========  ==================

Routing
-------

Global route, one congestion iteration, ``-allow_congestion`` (``5_1_grt.log``):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              380960        231207           60.69%             8 /  2 / 27605
    M3              486590        330919           68.01%             2 / 12 / 48957
    M4              390338        181883           46.60%             5 /  2 / 8249
    M5              364060        132924           36.51%             1 /  6 / 3735
    Total          1621948        847342           52.24%            17 / 23 / 88546

The first attempt, with 30 iterations, stood at 87,863 after its third, and its congestion reports did not fall between the 5th and the 20th. The detailed router's first pass (iteration 0) took 48 minutes on six threads and left violations rising with its progress: 35,179 at 30%, 112,616 at 80%, and 172,588 at its end. The bound of one iteration let the router start its first optimization iteration as well. That iteration had reached 20% of the design in 12 minutes, with no change in the count, when it was stopped so that the session's work could land; it would have needed about an hour more, the final steps and the sign-off run another 45 minutes. No routed database, GDS or routed timing exists for the slice.

Sign-off
--------

No whole sign-off run has been made on the slice yet.

Not run or left open
--------------------

* The detailed router was stopped in its second iteration, so there is no routed database, GDS, extraction, routed timing, IR, DRC or LVS for the slice, and no sign-off run beyond ``--early``.
* The ECO rehearsal ran on the placed slice only (-43.4 ps through the squash gate of lane 0, ideal clocks).
* Timing was not repaired at global route, and no ECO was run on the routed database.
