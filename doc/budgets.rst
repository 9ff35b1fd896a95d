Partition budgets
=================

The two partitions, ``imem_slice`` and ``imem_adu``, are hardened and timed on their own, so every path that crosses a partition edge is split between the partition and the top. When you change a port budget, an outline or the top's floorplan, the figures on both sides of the boundary below must still add up.

Timing budgets
--------------

A path from a register to a register has 861 ps of data time at SS: the 888 ps period less 27 ps of setup uncertainty. Each level subtracts the uncertainty in its own analysis, so the partition's share and the top's share of a boundary add up to 861 ps. The partition's share is written in its functional SDC as an input or output delay of 861 ps less the share, counted from the mean clock arrival at the registers (``at_mean_arrival clk``). Every minimum delay is 0, which leaves the hold check of a port path entirely to the partition.

The top's shares over long distances assume repeated wires on M6 and M7. At SS a repeated wire on those layers is estimated at 40 to 45 ps per 100 um, so the 450 um from ``u_adu`` to the far slice takes about 200 ps before branching and slew. This is an estimate, and the top's placement run confirms or replaces it.

Table results
~~~~~~~~~~~~~

The match block drives ``tr_*`` 355 ps after the edge (the requirement's input budget). The top's port buffers stand in its north strip, 6 um above ``u_adu``, and take 60 ps.

============================  =============  ============  ================  ===============
Boundary                      Outside        Top           Partition         SDC
============================  =============  ============  ================  ===============
``tr_*`` into ``u_adu`` (E1)  355 ps         60 ps         446 ps            input 415 ps
============================  =============  ============  ================  ===============

Broadcast to the slices
~~~~~~~~~~~~~~~~~~~~~~~

``u_adu`` registers the lane valid and the address at E2 and the field at E4, and drives one copy west (``bcw_*``) and one east (``bce_*``). The top carries each copy up to about 450 um across the channels and over the slices, and branches it to two slices. The slice registers valid, address and field in the band under its macros, about 95 um below its input pins. The field has the longest way to its 40 slots, so the slice keeps 100 ps more for it and the top 100 ps less.

=================================================  ============  ===========  ===============  ==================
Boundary                                           ``u_adu``     Top          Slice            SDC
=================================================  ============  ===========  ===============  ==================
``bc*_valid``, ``bc*_iaddr`` (E2 to E3)            180 ps        481 ps       200 ps           out 681, in 661 ps
``bc*_field`` (E4 to E5)                           180 ps        381 ps       300 ps           out 681, in 561 ps
=================================================  ============  ===========  ===============  ==================

ALU controls
~~~~~~~~~~~~

The ALU block samples ``alu_ctl`` 315 ps before the edge (the requirement's output budget). The top's port buffers stand in its south strip, directly below each slice's pins, and take 50 ps.

============================  =============  ============  ================  ===============
Boundary                      Outside        Top           Slice             SDC
============================  =============  ============  ================  ===============
``alu_ctl`` (E6 registers)    315 ps         50 ps         496 ps            output 365 ps
============================  =============  ============  ================  ===============

Write port, status and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write port, ``st_clear`` and the core reset come from registers in the top's middle column and reach the far slice over about 450 um. The slice registers each of them at its input. ``iw_done``, ``st_flags`` and ``st_perr`` leave slice registers for the top's error status in the same column. The scan ports take the same budget in the functional mode, since the chain ends are real paths there too.

=========================================================  ============  ================  ===============
Boundary                                                   Top           Partition         SDC
=========================================================  ============  ================  ===============
``iw_*``, ``st_clear``, ``rst_n``, ``scan_in`` (inputs)    661 ps        200 ps            input 661 ps
``iw_done``, ``st_flags``, ``st_perr``, ``scan_out``       661 ps        200 ps            output 661 ps
``rst_n``, ``scan_in``, ``scan_out`` of ``u_adu``          661 ps        200 ps            661 ps
=========================================================  ============  ================  ===============

Default table and error reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's register block sits directly below ``u_adu`` in the middle column, so these paths are short on both sides and the period is split in halves. ``dt_we``, ``dt_index`` and ``dt_wdata`` are registered at the input of ``u_adu``. ``dt_rdata``, ``ecc_corr`` and ``ecc_uncorr`` leave its registers.

=============================================  ============  ================  ===============
Boundary                                       Top           ``u_adu``         SDC
=============================================  ============  ================  ===============
``dt_we``, ``dt_index``, ``dt_wdata``          417 ps        417 ps            input 444 ps
``dt_rdata``, ``ecc_corr``, ``ecc_uncorr``     417 ps        417 ps            output 444 ps
=============================================  ============  ================  ===============

Scan shift
~~~~~~~~~~

In the ``scan_shift`` mode (10 ns, ``scan_en`` and ``test_mode`` at 1) every port of both partitions gets half the period outside, an input or output delay of 5,000 ps.

Common terms
~~~~~~~~~~~~

Both modes derate cells and nets by 5% early and late, and the SRAM instances by 10%, because ``fakeram7_64x256`` has a typical view only. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. No partition SDC holds a false path, a multicycle path or a clock group.

Outlines
--------

Both outlines are built on the ASAP7 placement grid of 0.054 um sites and 0.27 um rows. The rows are inset by four sites and one row from the die edge, so that the edge rails stay inside the die.

Instruction slice
~~~~~~~~~~~~~~~~~

This subsection gives the first-pass outline. The slice has since been laid out again at 265.95 x 135.81 um, with the macro rows on the south and north edges, a 41.6 um band between them and channels of 25.0, 25.0 and 16.0 um; the Floorplan chapter, section "Instruction slice", derives that layout.

The 12 macros (33.25 x 46.8 um) stand in three bank groups, each two columns facing a channel, and both macro rows stand against the north edge. Under them a 30 um band holds the field, S0 and ALU-control registers, the immediate crossbar, the decoders and the write sequencing. Groups 0 and 1 hold 16 slots each and get 21 um channels; group 2 holds 8 slots and gets 14 um. Neighbouring groups stand back to back, since their back edges carry no pins. Each group's ALU pins take the span of the south edge under that group, so that its results do not cross a neighbour's macros. The band height and the channel widths come from global-route trials (runs/r10_slice_floorplan.rst). The first outline, with a 13 um south band, a 7 um north band and 16 um channels, overflowed by 177,740 at global route, and this one by 66,308.

=========================  =======================================  ===========
Dimension                  Derivation                               Value
=========================  =======================================  ===========
Width                      4740 sites                               255.96 um
Macro columns              6 x 33.25                                199.5 um
Channels                   21.006 + 21.006 + 13.986                 56.0 um
Height                     30.02 + 2 x 46.8 + 0.58 (458 rows)       124.2 um
Core less macros           255.528 x 123.66 - 12 x 1556.1           12,925 um2
=========================  =======================================  ===========

Lanes 0 and 1 take the west column of each group (R180, pins east) and lanes 2 and 3 the east column (R0, pins west), with the lower lane number at the south. The R180 column stands 24 nm higher than the R0 column, because turning the macro moves its M4 pins off the track grid by half a pitch. Rows keep 1.0 um from the macro sides and 0.54 um from their top and bottom, which leaves 13.92 um rows in the channels and no rows at the back edges. The tap script adds a tap wherever tapcell leaves a point of a row more than 25 um from a tap of its own row.

Action-data unit
~~~~~~~~~~~~~~~~

``u_adu`` is as wide as the middle column (80 um) and hangs from the top's north strip, which leaves the column below it to the top's register block, synchronizers and write sequencer. Its height is set from the first synthesis for the 52% target.

=========================  ====================================  ===========
Dimension                  Derivation                            Value
=========================  ====================================  ===========
Width                      1481 sites                            79.974 um
Height                     283 rows                              76.41 um
Core                       79.542 x 75.87                        6,035 um2
=========================  ====================================  ===========

Supply bands
------------

Each partition has M1 and M2 rails and M5 straps (0.12 um wide, a VSS and a VDD every 5.4 um), and the straps cross the SRAMs and reach their M4 supply pins. The top reaches the partitions only through via stacks from its M8 and M9 mesh, and only in three horizontal bands, so that the rest of its M6 carries the buses. Within each band the partition's M5 straps are cut out as supply pins. The bands are defined once, in ``flow/common/supply.tcl``, in the top's coordinates.

=============  ==========  =======================  ==========================
Band centre    Height      Slice (origin y 4)       ``u_adu`` (origin y 41.59)
=============  ==========  =======================  ==========================
10.48 um       3.2 um      6.48 um (south band)     below the unit
58.0 um        3.2 um      54.0 um (lower macros)   16.41 um
100.0 um       3.2 um      96.0 um (upper macros)   58.41 um
=============  ==========  =======================  ==========================

The three bands take 150 of the top's M6 tracks (0.064 um pitch).

Placed utilization
------------------

``make check-<level>`` measures utilization as the plan defines it: standard cells and taps, without fill and decap, over the core less the macros. The check fails when a partition is more than 12 points from its target, because the clock tree and the repairs after placement still add cells. The figures below come from the placed databases of ``make place`` with the RTL at ``NSLOT`` = 40.

================  ========  ==========================
Partition         Target    Placed
================  ========  ==========================
``imem_slice``    48%       43.6% of 10,235 um2
``imem_adu``      52%       49.7% of 6,035 um2
================  ========  ==========================

Stage budgets
-------------

Every stage of the pipeline has the same 861 ps of data time at SS: the 888 ps period less 27 ps of setup uncertainty, with cells and nets derated by 5% and the SRAM by 10%. There is no spare stage, so each stage must close inside its own cycle. The table gives the work that each stage carries and its worst setup slack on the placed partitions of runs/r03_partitions_placed.rst (commit 24d8f6a, ideal clocks), as printed by ``scripts/stage_slack.tcl``:

::

    LEVEL=imem_slice ODB=build/imem_slice/imem_slice.placed.odb \
      SDC=constraints/imem_slice.func.sdc FLOW_HOME=$FLOW_HOME \
      openroad -no_init -exit scripts/stage_slack.tcl

=====  ==============  ==================================================  ================
Edge   Level           Work before the edge                                Worst slack (ps)
=====  ==============  ==================================================  ================
E2     ``imem_adu``    SEC-DED correction, default-table lookup, address   227.5
E3     ``imem_adu``    Alignment or default field                          456.8
E4     ``imem_adu``    Field copies for the two broadcasts                 583.6
E4     ``imem_slice``  Write arbitration, SRAM address and chip enable     205.7
E5     ``imem_slice``  SRAM read (218 ps, 240 ps derated), parity OR       476.3
E6     ``imem_slice``  Merge, immediate select and decode                  0.5
=====  ==============  ==================================================  ================

The stage into E6 is the one without margin. Its worst path spends 230 ps in the buffer tree that carries each lane's E5 valid bit to the priority logic of all 40 slots, so the clock tree's skew and the routed wires will be charged to it first. The stage into E5 keeps about 476 ps, which is where the parity squash of the later revision adds its gate. The boundary stages (E1, E3 and E5 of the slices' inputs, and ``alu_ctl``) are split between the levels as the tables above give.
