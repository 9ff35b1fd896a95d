Top: bypass hops through the strips and the first detailed route on the new outline
===================================================================================

The global route of runs/r33 had no overflow, but its parasitics put 827 pins over the 0.32 ns slew limit. This record finds their causes, fixes them, and routes the top in detail for the first time on the 1,324.188 x 146.14 um outline. Commands: ``make grt-zeolite_imem NUM_CORES=4`` for the trials a and b on the slice views of runs/r32, then ``abstracts-zeolite_imem`` from the slice of runs/r35 (run b of that record) and ``make final-zeolite_imem NUM_CORES=8`` for the run of record. Slack is in ps at SS, hold at FF.

Causes
------

The slew misses fell into two groups (``logs/5_1_grt.log`` of runs/r33):

* 341 at the scan-enable pins of the bypass registers. The repair built the test controls' trees with 80 loads a buffer, judging the wires at M6 (``flow/zeolite_imem/wire_rc.tcl``); on the global route these nets run 40 to 100 um up and down the channels on M2 and M3, and reached 650 ps.
* With the tree split at 20 loads (trial a), the misses fell to 200, now at the ends of the bypass hops: the inputs of ``byp_west_repeater_*`` and the D pins of ``u_byp_a`` and ``u_byp_b``, at 350 to 680 ps. Each hop over a slice is about 308 um of M6 with no repeater, since the top has no rows over the slices. At the 300 um wire limit of runs/r32 the repair split each hop at its middle and the legalizer took those repeaters into the strips, which overflowed (runs/r33).

Fixes
-----

* ``place_repair.tcl`` sets a fanout limit of 20 before ``repair_design``.
* ``bypass_repeaters.tcl`` puts one repeater on each of the four hops of every bit that cross a slice (2,048 in all), in the strip nearer the bit's height, spread over the middle half of the hop by the bits' order so that a strip takes about one repeater in 0.6 um of its length a hop. The bit leaves its M6 track on M7, which the top hardly used (1.2%), and returns to it beyond the repeater. ``bypass_hold.tcl`` keeps these wires from the route's repair as it does the channel repeaters'.
* ``pdn.tcl`` draws an M8 pair over the slices' late supply band at 107.68 um (runs/r35), which the partitions' pad check requires once the slice view carries those pads.

============================================  ==================  ==================  ==================  ==================
Figure (flow, global route and its repair)    runs/r33            Trial a             Trial b             Run of record
============================================  ==================  ==================  ==================  ==================
Slice views                                   runs/r32            runs/r32            runs/r32            runs/r35, run b
Strip repeaters on the bypass hops            none                none                2,048               2,048
Overflow                                      0                   0                   0                   0
M2 / M6 / M7 use                              28.6 / 31.6 / 1.2%  28.4 / 31.7 / 1.2%  47.9 / 26.7 / 5.4%  47.3 / 26.8 / 5.4%
Setup after the repair                        -34.9 (1)           -1.7 (2)            -41.3 (8)           -24.2 (6)
Hold up to the partitions' inputs             +4.8                +5.1                +3.5                +5.0
Slew pins after the repair                    827                 200                 31                  36
============================================  ==================  ==================  ==================  ==================

Detailed route
--------------

The router (``logs/5_2_route.log``, NUM_CORES=8, 41 minutes, 15.6 GB at most) went from 10,655 violations after pass 0 to 652, 339, 28, 15, 15 and 0 after pass 6: the first clean detailed route of the top, 1,326,949 um of wire and 235,980 vias. Fill, the final report and the GDS merge with the partitions' own GDS followed (``make final-zeolite_imem``).

.. image:: img/zeolite_imem_r36_routed.png

Sign-off, diagnostic run
------------------------

A run of the checks that read the layout and the timing, without DRC, LVS and the function checks (``--only placement,size,structure,grid,electrical,parasitics,slack,corners,power,routing,ir,exceptions,clocks,constrained,sdc,levels,goals``), on the partition views written from runs/r35's run b::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row zeolite_imem:routing: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 352 pins over; worst output6555/A 0.5322 ns (at most 0.32)
    OPEN  slack        28 of 36 items passed
            fail output_setup/func/SS: -0.10837 ns (at least 0), u_byp_b.q[313]$_DFF_P_/QN to byp_out[313]; 119 of 5707 endpoints miss
            fail hold/func/SS: -0.19651 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 47 of 5179 endpoints miss
            fail hold/func/FF: -0.14546 ns (at least 0), scan_in[1] to u_slice0/scan_in[1]; 62 of 5179 endpoints miss
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk: 0.063585 ns (at most 0.0444), u_regmap/st_clear[2]$_SDFF_PN0_/CLK at 0.4991, mean 0.5627; 1 of 1027 port registers over
            fail slew/func/TT: 70.829 ps (at most 60), u_regmap/perr_q[14]$_SDFF_PN0_/CLK; 1 of 1572 pins over
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.59 % (at most 2), 25.1 mV at _1576_ (311.661, 44.82)
            fail drop/VSS: 3.3556 % (at most 2), 23.5 mV at clkbuf_1_1_3_clk_regs (710.424, 68.31)

Of the 352 slew pins at SS, 230 are the inputs of the strip repeaters on the bypass hops and 64 more the bus's other hop ends and registers. A segment to or from a strip is 150 to 230 um long in a straight line, and such a segment on M6 and M7 alone should stay under the limit, so these wires are routed longer or on thinner layers; their routes were not read in this run. The route's repair found 1,284 nets with long M2 runs in the strips and routed them again, leaving 4. The output setup misses at ``byp_out`` (119 endpoints, -108 ps) come from the extra repeater and its detour on the last hop. The hold misses are the slices' scan inputs, which the top leaves to the partitions (``HOLD_REPAIR_PARTITIONS`` empty); on routed slice views they now need 150 to 200 ps, which the top's own chain wiring must supply. The IR drop fell from 6.09% and 7.06% (runs/r18) to 3.59% and 3.36% with the M8 pairs over every band; its peaks lie in the channel west of ``u_slice1`` and at the clock trunk beside ``u_adu``.
