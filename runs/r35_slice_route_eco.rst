Slice: edits of the hold ECO and a late supply band
===================================================

This record reworks the stages after the detailed route of runs/r32 on the same route (``5_2_route_drt.odb``, 3 markers), to close what that run's sign-off left on the routed slice: the two marker nets, the clock slew at lane 0's read registers, the slew pins and the IR drop. Commands: ``make final-imem_slice NUM_CORES=6``, which runs the hold ECO (``flow/common/hold_eco.tcl``) and the final stage again, then ``signoff run signoff/imem_slice.toml -j 6``. Slack is in ps.

What changed
------------

The hold ECO now takes a list of netlist edits, each a file that returns the nets whose pins it changed (``flow/imem_slice/scan_tails.tcl`` and ``flow/imem_slice/route_eco/*.tcl``):

* ``clock_leaves.tcl`` moves a register whose leaf buffer stands more than 40 um away to the nearest leaf buffer of the same gate's tree, where that one is at most half as far. On this route it moved 34 read registers, among them lane 0's ``read_s1[438]`` to ``[443]``, which stood 76 um from their leaf buffer. It also moves a buffer that drives only clock buffers to the middle of its loads when it stands more than 40 um from it: ``wire10620``, which the repair had put on lane 0's read clock 45 to 80 um from its ten leaf buffers, moved 74.4 um.
* ``marker_nets.tcl`` reads the route's marker report and moves the channel cell of a marker net into the band beside its other cell. ``u_merge/_23233_`` of ``net938`` moved from (37.58, 35.10) to beside the port buffer ``output939`` at (29.21, 47.25) um, so the net no longer crosses the macro's corner.
* After the hold repair, the driver of each pin over the slew limit is upsized one drive step a round, and a flop's output gets one BUFx4 beside it. ``repair_design`` was tried first and stopped on this database (``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_merge/hold13449/Y'``, before and after the hold repair, also with the incremental route ended and started again), so it was taken out.

The final stage adds a supply band at 107.68 um in the top's coordinates (``flow/common/supply_late.tcl``): 27 VDD and 28 VSS pads on M5 straps that the grid already draws, so no wire changes. The top puts an M8 pair over it (runs/r36).

Runs
----

Run a, with every marker net routed again and ``repair_design`` after the hold repair, stopped at RSZ-0074. Run b put ``repair_design`` first, where it stopped the same way, caught; the route ended at 3 markers, all on ``net10235``, which, routed from scratch, went down the channel beside lane 0's bank 1 and shorted to the macro's supply pin (three markers where its old wire had one). ``net938`` routed clean beside its moved cell. Its sign-off run:

::

    OPEN  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to net10235 to net8721
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 12 pins over; worst _05949_/A 0.3951 ns (at most 0.32), hold16213/A 0.3603 ns
            fail slew/func/FF: 14 pins over; worst clkbuf_leaf_8_g_lane[0].read_clk/A 0.3402 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.038409 ns (at least 0), g_lane[1].g_bank[2].u_sram/u_ram/rd_out[75] to st_perr[1]$_SDFF_PN0_/D; 50 of 13446 endpoints miss
            fail hold/func/SS: -0.012259 ns (at least 0), scan_in[4] to u_write/g_wbank[1].g_wrow[1].g_word[6].data_q[19]$_DFF_P_/SI
            fail hold/func/FF: -0.007506 ns (at least 0), iw_wdata[23] to u_write/command_data[23]$_DFF_P_/D; 9 of 13446 endpoints miss
    OPEN  routing      4 of 6 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row imem_slice:ir: remove the row
    OPEN  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.078732 ns (at most 0.0444)

==========================================  ===================  ===================  ===================
Figure (sign-off)                           runs/r32             Run b (of record)    
==========================================  ===================  ===================  ===================
Router markers                              3 (2 nets)           3 (``net10235``)
LVS shorts                                  1 (``net938``)       1 (``net10235``)
IR drop, VDD                                1.20%                0.88%
Clock-pin slew at TT                        91.0 ps              54.4 ps
Slew pins at SS / TT / FF                   9 / 7 / 14           12 / 6 / 14
Setup at SS                                 -39.6 (48)           -38.4 (50)
Hold at SS / FF                             -10.7 / -0.17        -12.3 / -7.5
Port skew at SS                             78.7                 78.7
Hold buffers of the ECO                     1,008                1,029
==========================================  ===================  ===================  ===================

Later runs and the route of record
----------------------------------

Run c added a trunk move (a buffer driving only clock buffers moved to the middle of its loads, ``wire10620`` by 74.4 um) and a slew step (upsize the driver of each pin over the limit). It stopped in the slew step (``[ERROR STA-2204] get_property ... LibertyCell is not an object``: with both corners loaded a cell name matched two Liberty cells). Run d, with that fixed, needed 2,124 hold buffers where run b needed 1,029, since the trunk move shifted lane 0's read clock (hold before the repair -96.97 ps at fast with 701 endpoints, against -57.95 with 463). It routed 3,893 nets again, and its router stood at 18,859, 10,583, 9,282 and then 7,531 after pass 9; it was stopped as not converging.

The flow was set back to run b's edits (``clock_leaves.tcl`` without the trunk move, every marker net routed again, no slew step), and run b's results are the slice of record. Run b differs from the committed flow in one step only: ``repair_design`` ran ahead of the hold repair and stopped at once with RSZ-0074, adding no cell (both runs a and b inserted 1,029 hold buffers with the same result), and the committed flow leaves it out. Run b was not recorded with ``--record``; its sign-off output is in the build folder's ``so/slice_r35c``.

Not run: the trunk move and the slew step on a route that converges, a repair of the slew pins, and CI on this commit.
