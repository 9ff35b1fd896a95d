Top placed with the partitions as blocks
========================================

The top, ``zeolite_imem``, was synthesized with the partitions as black boxes and placed on its 1,154.952 x 124 um outline with ``u_slice0`` to ``u_slice3`` and ``u_adu`` as hard blocks, each described by a LEF and per-corner Liberty written from its placed database (runs/r03_partitions_placed.rst). Timing is at SS in a fresh STA session (``make report-zeolite_imem``), with ideal clocks, so it leaves out the paths inside the partitions and all clock skew.

First attempt and causes
------------------------

With views from the partitions' floorplan stage and the flow's average wire RC, the top missed by far after global placement:

::

    SS, average wire RC:  WNS -164.9 ps, TNS -39,664 ps, 518 setup violations
    SS, M6 wire RC:       WNS  -48.8 ps, TNS    -230 ps,  10 setup violations

The worst paths ran from bypass stage B across ``u_slice3`` to ``byp_out`` and from the register map's response data. Three causes were found in the layout and the reports:

* The top's long wires can only run on M6 and M7 over the slices, yet were estimated with the average RC of all layers. Signal wires are now estimated as M6 (``flow/zeolite_imem/wire_rc.tcl``).
* Port buffers were placed wherever the placer put them, often far from their pins. The flow now buffers every port and moves each buffer to its pin after global placement. Holding them fixed during global placement stalled the placer at an overflow of about 0.17, so they are moved afterwards.
* Timing-driven and routability-driven global placement had been turned off because the bypass fences stalled at an overflow of about 0.75. The stall came from the routability mode returning to an earlier snapshot. With that mode off, both fences converge (iterations 175 and 211).

After placement the flow adds repeaters on wires over 300 um (``repair_design -max_wire_length 300``, 1,189 repeaters beside the 4,332 from slew repair), legalizes them (8.7 um average move, 105.3 um largest), repairs setup and ties the new cells to the supply.

Result
------

=======================================  =================================
Figure                                   Value
=======================================  =================================
Worst setup slack at SS                  +2.9 ps, no violating endpoint
Worst hold slack at SS                   +6.45 ps
Cells of the top's own                   16,821 (LVT 16,810, SLVT 11) and 5,932 taps
Port buffers                             6,939
Utilization outside the partitions       15.1% (3,023.8 of 19,965.5 um²)
=======================================  =================================

The worst path runs from stage B (``u_byp_b.q[244]``) through two ``BUFx12f`` repeaters and the port buffer to ``byp_out[244]``. The next, at +3.1 ps, runs inside the register map from ``access_addr[10]`` to the write-valid register of ``u_slice2`` through a chain of four repeaters, which is fragile. Excerpt: ``runs/excerpts/r04_zeolite_imem_place_timing.txt``.

Scan flops at the top
---------------------

The first placement left the top's own 1,537 flops plain. ``flow/zeolite_imem/scan.tcl`` now swaps them to ``SDFH`` after the floorplan, as the partitions' flow does, and stitches them in name order: 1,451 ``clk`` flops in chains 38 to 40 (483 or 484 each) and the 82 ``cfg_clk`` flops in chain 41. The four synchronizer flops stay plain and out of the chains. The top was then placed again from synthesis with ``make place-zeolite_imem`` and timed with ``make report-zeolite_imem`` (commit 4e84f13):

::

    wns max -33.44
    tns max -56.30
    worst slack min 11.63
    setup violations: 4
    own cells: 16354 (taps 5932 more), LVT 16350, SLVT 4 (0.0%), other 0

=========================  ===================  ===================
Figure                     Plain flops          Scan flops
=========================  ===================  ===================
Worst setup slack at SS    +2.9 ps              -33.4 ps
TNS                        0                    -56.3 ps
Worst hold slack at SS     +6.45 ps             +11.6 ps
Cells of the top's own     16,821               16,354
=========================  ===================  ===================

The miss stays within the target of 44 ps (5% of the period). The scan flop's ``QN`` is weaker than the plain flop's, and two paths pay for it. Stage B drives ``byp_out[251]`` through an ``SDFHx1`` with a 131.8 ps output slew and two ``BUFx12f`` repeaters over 266 um to the east edge (-33.4 ps). Inside the register map, ``access_addr[2]`` fans out through four ``BUFx2`` stages to the read multiplexer of ``response_data[4]`` (-11.9 ps). The first wants a stronger stage-B flop or repeater, which repair after the clock tree can choose. The second is cheap to fix in the RTL by registering the read multiplexer one cycle before the response, since the register port is not timing-critical. It is left for the RTL changes of the first full pass.

Not run or not met
------------------

* The M6 usage over ``u_slice1`` (review finding B3): the global route estimate was still removing overflow when it was stopped, so there is no figure yet.
* ``scan_en`` is one unbuffered net to every partition and clock gate. Its slew is far beyond the limit, and repair skips it because it is held constant in both modes. It needs its own buffer tree before the clock-tree stage.
* The chains are stitched in name order, not by location.
* Hold repair, the clock trunk and routing follow in the first full pass.
* This placement was run by calling the flow's place step on the top's copied sources after a hook fix, not by a single ``make place-zeolite_imem`` from an empty build folder. The copied hooks are those of commit 84bfd20.
