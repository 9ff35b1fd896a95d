Integration
===========

``zeolite_imem`` is placed in every match-action stage between the match block on its north edge and the container ALU block on its south edge. It is a hard block of 1,324.188 by 146.14 um on the outline of the Floorplan chapter. It contains four ``imem_slice`` partitions along the south edge and one ``imem_adu`` partition in the middle. The block routes signals on M1 to M7 and carries its supply grid on M8 and M9.

No level of the block is signed off. The views of this version come from the first-pass databases. The top was routed on a 134.53 um outline with 10,926 router violations left, and its sign-off run failed (runs/r18_top_routed.rst). The slice views come from the routed slice of runs/r17_slice_routed.rst. You can use them to plan the floorplan, the pins and the grid, but not to close timing, DRC or LVS.

Views
-----

``make handoff`` copies the views of the base revision that exist in the build into ``build/handoff/base``, one folder for each level, and writes the pin order and a manifest beside them. It builds nothing. The views are made by these targets:

======================  ================================  ======================================  ===============================================
View                    File in the hand-off              Levels                                  Made by
======================  ================================  ======================================  ===============================================
GDS                     ``LEVEL/LEVEL.gds``               All                                     ``make final-LEVEL``
Netlist                 ``LEVEL/LEVEL.v``                 All                                     ``make final-LEVEL``
SPEF of the flow        ``LEVEL/LEVEL.spef``              All                                     ``make final-LEVEL``
SPEF per corner         ``LEVEL/LEVEL_SS.spef`` (TT, FF)  All, where a sign-off run extracted it  ``signoff run signoff/LEVEL.toml``
SDC per mode            ``LEVEL/LEVEL.func.sdc``,         All                                     ``constraints/``
                        ``LEVEL/LEVEL.scan_shift.sdc``
LEF                     ``LEVEL/LEVEL.lef``               ``imem_slice``, ``imem_adu``            ``make abstracts-zeolite_imem``
Liberty                 ``LEVEL/LEVEL_slow.lib``,         ``imem_slice``, ``imem_adu``            ``make abstracts-zeolite_imem``
                        ``_typ.lib``, ``_fast.lib``
Pin order               ``pin_order.txt``                 ``zeolite_imem``                        ``scripts/pin_order.tcl`` on the top's database
======================  ================================  ======================================  ===============================================

The slow, typical and fast Liberty views are the SS, TT and FF corners, each written in its own session from the partition's final database. The top's GDS contains the partitions' own GDS. ``make final-zeolite_imem`` merges ``build/imem_slice/imem_slice.final.gds`` and ``build/imem_adu/imem_adu.final.gds``, which ``make final-imem_slice`` and ``make final-imem_adu`` publish, and stops if either is missing. Only the SRAM macros inside the slices stay empty cells, because the kit's views of them have no layout. Any other cell left empty fails the merge, and the rule then leaves no top GDS behind.

``MANIFEST.txt`` names the commit that the views were copied from and says whether the tree differed from it. It then gives one line for each view with its status, its sha256 and its source:

===========  =====================================================================================
Status       Meaning
===========  =====================================================================================
``ok``       Copied
``MISSING``  A required view is not in the build
``STALE``    A LEF, Liberty or sign-off SPEF is older than its level's final database
``absent``   A per-corner SPEF that no sign-off run has extracted
``FAILED``   ``scripts/pin_order.tcl`` failed on the top's database (see ``pin_order.log``)
===========  =====================================================================================

The target fails at the end if any line says ``MISSING``, ``STALE`` or ``FAILED``. For this version it fails on the action-data unit. Its GDS, netlist and SPEF come from the rebuild at the outline of 6,737 um2 (runs/r20_adu_routed.rst), but its LEF, Liberty and per-corner SPEF were written from the earlier database that the first-pass top was built on. In a trial copy of the build, each level's three per-corner SPEF files had the same sha256, so they do not yet differ by corner.

Pin order
---------

``pin_order.txt`` lists every signal port of the top with its side, layer and the centre of its pin in um, one port bit a line. The south edge comes first, then the north edge, the west edge, the east edge and the rest:

=====================================  ======  =====  =========================================================
Ports                                  Side    Layer  Order
=====================================  ======  =====  =========================================================
``alu_ctl``                            South   M5     By ALU, ALU 0 at the west, each slice within its own span
``reg_*``, then ``tr_*``               North   M5     West to east near the middle, the register port west of the table results
``byp_in``                             West    M4     Bit 0 at the south
``byp_out``                            East    M4     Bit 0 at the south
``clk``, ``rst_n``                     North   M5     Above the clock and reset pins of ``u_adu``
``cfg_clk``, ``cfg_rst_n``             North   M5     East of the table results
``scan_en``, ``test_mode``             North   M5     East of ``cfg_rst_n``
``scan_in``, ``scan_out``              North   M5     Above each partition's own scan pins, chains 32 to 41 east of the table results
=====================================  ======  =====  =========================================================

The script fails when a port has no pin, when a pin does not lie on exactly one die edge, when a port of those groups is on another edge, when an ALU's pins are not all east of the previous ALU's, when the register port reaches into the table results, or when a bypass bit is not north of the bit before it. It does not check that each slice's ALUs stay inside the slice's span, nor that the north group is centred over ``u_adu``. On the first-pass top it passes with 6,953 ports. ``tests/cases/pin_order_swapped.def`` is a case that it must fail.

Clocks and resets
-----------------

================  ==============================  ==================================================================
Port              Function mode (``func``)        Notes
================  ==============================  ==================================================================
``clk``           0.888 ns (1.125 GHz)            Core clock, 10 ns in the ``scan_shift`` mode
``cfg_clk``       5.0 ns (200 MHz)                Register-port clock, asynchronous to ``clk``, 10 ns in ``scan_shift``
``rst_n``         Active low                      Core reset, asserted asynchronously, released on ``clk`` inside the block
``cfg_rst_n``     Active low                      Register-port reset, asserted asynchronously, released on ``cfg_clk``
``scan_en``       0                               1 in the ``scan_shift`` mode
``test_mode``     0                               1 in the ``scan_shift`` mode, then both reset synchronizers pass their port through
================  ==============================  ==================================================================

Both clocks must run while either reset is low, and each reset must be held low for at least four cycles of its own clock. While both resets are high, either clock may stop. The two resets are independent. What each does alone is given in the Interface chapter, section Reset behaviour. The block synchronizes both resets itself, so you can drive them from any domain. Release ``rst_n`` away from the rising edge of ``clk`` if you need to know the first result that is taken.

The block balances its own tree. After the clock tree of the first-pass top the partitions' registers arrived at 454.3 to 475.9 ps at SS and the top's registers at 455.4 ps (runs/r18_top_routed.rst). The sign-off run of the same database failed its clock check with a port skew at SS of 108.2 ps, against 44.4 ps at the bypass registers, and the check is still open.

Port budgets
------------

The ports are constrained in ``zeolite_imem.func.sdc`` from the budgets of the requirements. Every minimum delay is 0.

==================  ============  =========================  =============================================
Ports               Clock         Delay outside the block    Note
==================  ============  =========================  =============================================
``tr_*``            ``clk``       Input 355 ps               The adjacent match block
``alu_ctl``         ``clk``       Output 315 ps              The abutting ALU block
``byp_in``          ``clk``       Input 445 ps               Distant pipeline stages
``byp_out``         ``clk``       Output 445 ps              Distant pipeline stages
``reg_*``           ``cfg_clk``   Input and output 2,500 ps  Half the register-port period
==================  ============  =========================  =============================================

The clocks have 27 ps of setup and 8 ps of hold uncertainty, and cells and nets are derated by 5% early and late (the SRAMs by 10%, because their model is typical only). How the period is shared between the top and the partitions inside the block is derived in the Partition budgets chapter, section Timing budgets. These budgets are not met yet. The first-pass top missed setup by 292.0 ps at ``byp_out`` at SS, and the flat timing across the hierarchy gave -87.9 ps from the slices to ``alu_ctl`` and -42.4 ps from ``tr_*`` into ``u_adu`` (runs/r18_top_routed.rst).

Power grid
----------

The block's grid ends in vertical M9 straps over the whole die, in pairs of 1.6 um straps 1.0 um apart at a pitch of 21.6 um. The M8 straps below them run east and west in the two edge strips and over the partitions' supply bands. You connect the block's supply on its M9 straps.

Your chip grid must connect to the block's M9 straps on horizontal straps at a pitch of 20 um, the first at y 10 um. Every IR figure of the block takes its sources at those crossings, which lie at y 10, 30, 50, 70, 90, 110 and 130 um on every M9 strap. A coarser chip grid makes the drops larger than the figures below.

The drop limit of 3% on each rail is shared as 1% in each partition and 2% in the top, because the drops of the two levels add. The estimate in the Floorplan chapter gives the top 0.7%. The measured drops are well over it:

==================  ===================================  ====================================
Level               Static drop                          Run
==================  ===================================  ====================================
``zeolite_imem``    6.09% on VDD, 7.06% on VSS           runs/r18_top_routed.rst, first pass
``imem_slice``      1.84%                                runs/r17_slice_routed.rst, first pass
``imem_adu``        0.48% on VDD, 5.98% on VSS           runs/r20_adu_routed.rst, first build
==================  ===================================  ====================================

The VSS drop of the action-data unit came from a top rail that only the unit's two side straps reached, and its core now stops two rows below the north edge. No sign-off IR run has measured that change.

M6 and M7 over the block
------------------------

Over the partitions the top has only M6 and M7 for signals. The 512-bit bypass bus and the broadcast from ``u_adu`` to the slices cross the slices there, and no supply strap runs on M6 or M7 over a partition. The block uses every layer up to M9 over its whole area, so the chip must route nothing of its own over the block.

M6 is the scarce layer. In the first-pass global route of the top, M6 overflowed by 11,488, because the router halves a layer over a macro that obstructs the layer below, and kept 3 of 9 M6 tracks a gcell over every partition. The nets themselves fit: at most 464 nets crossed ``u_slice1`` against 1,888 free M6 tracks (``scripts/odb_check.sh m6_tracks``, runs/r18_top_routed.rst).

Scan
----

The block has full scan with 42 chains, each on one clock and with its own ports. Shift runs at 100 MHz in the ``scan_shift`` mode, with ``scan_en`` and ``test_mode`` at 1.

================  ==================================  =====================================================
Chains            Owner                               Length
================  ==================================  =====================================================
0 to 31           ``u_slice0`` to ``u_slice3``,       671 or 672 flops (runs/r19_slice_floorplan.rst)
                  eight chains each, slice ``s``
                  on chains ``8s`` to ``8s+7``
32 to 37          ``u_adu``                           Six chains
38 to 40          Top, ``clk``                        At most 512 flops
41                Top, ``cfg_clk``                    82 flops
================  ==================================  =====================================================

The slice chains are longer than the plan's limit of about 650 flops, which is a listed miss. In the functional mode the scan ports of the core chains carry a budget of 444 ps outside the block on ``clk``, and those of chain 41 half the period of ``cfg_clk``. In the first-pass top ``scan_in[40]``, ``scan_out[39]`` and ``scan_out[41]`` have no port buffer (runs/r18_top_routed.rst). The scan shift simulation (``scripts/scan_shift_sim.sh``) has been run on the partitions, through every chain of the routed action-data unit, and not on the top.

Base and parity-squash revisions
--------------------------------

The block comes in two revisions with the same ports, pins, register map, reset behaviour and latency. ``INFO`` reads the same in both. They differ only in what a parity error in an instruction word does:

==============================  ==========================================  ==================================================
Item                            Base revision                               Parity-squash revision
==============================  ==========================================  ==================================================
Lane with a parity error        Stays valid and takes part in the merge     Squashed in that slice
``st_flags[3:0]``               Set by a parity error                       Set by a parity error
``st_flags[7:4]``,              Always 0                                    Set on the same edge as bit ``l`` for lane ``l``
``SLICE_FLAGS[7:4]``
Source                          RTL in ``rtl/``                             ``eco/parity_squash.patch`` on the frozen RTL
==============================  ==========================================  ==================================================

To tell which revision you have, write an instruction word with odd parity in one slot (bit 15 of the slot), send a valid hit that reads it and read ``SLICE_FLAGS`` of that slice. Bits 7:4 stay 0 in the base revision and are set in the parity-squash revision. ``make eco-rtl`` applies the patch to a copy of the RTL, model and testbench, and ``signoff/imem_slice_eco.toml`` and ``signoff/zeolite_imem_eco.toml`` hold its sign-off. Its function checks pass, but the ECO on the routed database has not run, so this version has no views of the parity-squash revision.
