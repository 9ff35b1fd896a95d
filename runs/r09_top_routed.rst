Top through the clock tree
==========================

This record covers the first pass of the top, ``zeolite_imem``, from a new floorplan through the clock tree and timing repair, with the partitions' placed databases read as abstracts (the views of runs/r04_top_placed.rst). The flow now has stages to the GDS, but this record ends in the clock-tree step, while the repaired tree was being legalized, so the global route, the detailed route, the GDS and the sign-off run are not in it. Commands, from the worktree, with the partitions' databases taken as they are:

::

    make place-zeolite_imem NUM_CORES=3
    make report-zeolite_imem NUM_CORES=2
    make cts-zeolite_imem NUM_CORES=3

Scan and test controls
----------------------

The chains are now stitched by location after global placement. The three ``clk`` chains are cut at the two widest gaps in x, so that each stays in one place (excerpt ``runs/excerpts/r09_zeolite_imem_scan.txt``):

::

    chains: chain 38 (clk), 512 flops from x 263.5 to 268.1 um, 573 um between flops
    chains: chain 39 (clk), 427 flops from x 354.1 to 680.4 um, 1653 um between flops
    chains: chain 40 (clk), 512 flops from x 885.6 to 892.1 um, 616 um between flops
    chains: chain 41 (cfg_clk), 82 flops from x 533.7 to 574.0 um, 202 um between flops

The four synchronizer flops stay plain and out of the chains, so no chain ends on a synchronizer's first stage. ``scan_en`` and ``test_mode`` get a ``BUFx4`` at their pins and a tree from ``repair_design`` with their case analysis lifted (1,553 and 8 loads). The top cannot bring the slew at the partitions' own ``scan_en`` pins within the limit, because their views give those pins 5,641 fF (``imem_slice``) and 4,247 fF (``imem_adu``), their whole unbuffered scan enable nets. A ``BUFx24`` at ``u_slice1.scan_en`` still reads 4,705 ps against the 320 ps limit in the placed report. It needs the partitions' own ``scan_en`` trees.

Stage B to ``byp_out``
----------------------

The miss of 33 ps at placement had a cause that no repair could reach. The resizer does not swap scan flops, because ``SDF*`` is on the dont-use list that keeps them out of synthesis, so the ``SDFHx1`` of stage B kept its weak ``QN``. The flow now swaps every scan flop that launches a failing setup path to ``SDFHx4``, before setup repair at placement and again after the tree. At placement it swapped two flops (``u_byp_b.q[251]`` and ``u_regmap/access_addr[2]``). The bypass pins are also spread over the slices' height at every fourth track.

Clock tree
----------

The first tree was built with the partitions' clock pins as sinks. Their views give each clock pin about 1.1 pF, the unbuffered clock net of the placed partition, and the tree clocked them between 759 and 2,794 ps against 662 ps for the top's registers. The pins are now held off the tree, fed from the port through a ``BUFx24`` each, and balanced with the registers by buffers at the registers' root and ahead of each feed. A first version delayed every register leaf instead. Leaves of different sizes then took different delays, and 14 rounds left 273 ps of hold between neighbours on chain 39, so the delay moved to the root.

::

    clock balance: top registers at 385.0 ps on average
    clock balance: u_adu     clock pin at 639.7 ps, view insertion 0.0 ps, target 635.6 ps, 6 delay buffers
    clock balance: u_slice0  clock pin at 634.3 ps, view insertion 0.0 ps, target 635.6 ps, 0 delay buffers
    clock balance: u_slice3  clock pin at 631.2 ps, view insertion 0.0 ps, target 635.6 ps, 1 delay buffers
    clock balance: 10 root and 14 feed buffers; top registers at 629.7 ps, partitions' registers 631.2 to 639.7 ps

The partitions' clock pins therefore lie within 8.5 ps of each other and of the top's mean register arrival at SS. The views give an insertion delay of 0 (``min_clock_tree_path``), since they were written with ideal clocks, so the whole 630 ps is the top's.

Results
-------

Timing at SS from ``make report-zeolite_imem`` at placement (ideal clocks) and from the clock-tree step (propagated clocks, placement parasitics, SS and FF loaded):

=====================================  =====================  =====================  ==========================
Figure                                 r04 placed             r09 placed             r09 after tree
=====================================  =====================  =====================  ==========================
Worst setup slack, SS                  -33.4 ps               +9.2 ps                -99.4 ps before repair, +4.6 ps after setup repair
Setup TNS, SS                          -56.3 ps               0                      see text
Worst hold slack                       +11.6 ps (SS)          +12.2 ps (SS)          -266.8 ps before repair
Cells of the top's own                 16,354                 18,500                 not final
Global route overflow                  not measured           not run                not run
M6 use over ``u_slice1``               not measured           not run                not run
DRC, IR                                not run                not run                not run
=====================================  =====================  =====================  ==========================

Hold repair after the tree found 995 endpoints and stopped at its buffer limit (RSZ-0060) after 7,410 buffers, with the worst hold at -149.2 ps on a scan input of chain 39 in the register map (``u_regmap/response_data[4]``). That endpoint did not improve over the whole repair, so its cause lies in the clocks of the chain's neighbours rather than in the data path, and it was not found in this pass.

Global routing
--------------

The corridor run of r04 was repeated on the r04 placement with three congestion iterations (``global_route -congestion_iterations 3``, M2 to M7 at an adjustment of 0.25). It left an overflow of 147,781, of which 124,130 on M6, and the horizontal overflow lay mostly at y 80 to 100 um over the slices, beside the upper supply band. Two causes were found. The bypass pins were packed into 49 um at the middle of the die, and M6 and M7, which carry no pins and are the only layers over the partitions, were derated by 25% like the layers with cells. The pins are now spread, and the global route hook takes 0.10 on M6 and M7, but neither change has been routed yet.

Not run or not met
------------------

* Hold after the tree is not met (-149.2 ps at SS, RSZ-0060). Global and detailed routing, fill, GDS, the routed picture and the sign-off run still follow, so the failing sign-off items of the routed top are not known.
* The M6 use over ``u_slice1`` is measured by the hook after global routing (``corridor.tcl``), which has not run.
* The IR sources are in ``signoff/zeolite_imem.toml`` but no IR analysis has run.
* The partitions' ``scan_en`` and clock pins in the placed views carry their unbuffered nets, which no top flow can drive within the limits.
