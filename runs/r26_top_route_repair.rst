Top: what the repair on the global route broke
===============================================

Three builds of ``zeolite_imem`` through its global route and repair, each from synthesis at a21f005 with the changes below, on 3 threads with ``HOLD_REPAIR_PARTITIONS`` empty. The slice view is the placed slice of 5a5d1aa; the action-data unit's views now come from its routed database (runs/r23), as the abstract rule prefers it. The global route ended with 0 overflow on every layer in all three builds, in 1,028 to 1,208 s. Figures are the flow's own, on global-route parasitics, in ps.

Buffer removal
--------------

The first build reproduced runs/r24: setup at SS went from -77.5 before the repair to -365.3 after it. The worst path ran from ``u_regmap`` to ``u_slice3/iw_wdata[16]``:

::

  before   wire7228/Y (BUFx24_ASAP7_75t_L)          123.5  1398.7
           u_slice3/iw_wdata[16] (imem_slice)       398.9  1797.7    slack  -77.5
  after    max_cap7019/Y (BUFx24_ASAP7_75t_L)        32.7  1073.6
           u_slice3/iw_wdata[16] (imem_slice)      1003.8  2077.4    slack -365.3

The setup repair had removed three repeaters (``RSZ-0059 Removed 3 buffers``), ``wire7228`` among them. The repair estimates every net that it changes from placement with M6's resistance, so the merged net looked cheap, while its global route runs 377 um along the north strip on M2. The repair now keeps its repeaters (``-skip_buffer_removal``).

Bus wires rerouted
------------------

With the repeaters kept (second build), the worst path was ``byp_in[3]`` to stage A, at -187.2. The repair had moved all 771 bypass hold buffers back onto their ends, the legalizer then set them a little off, and the incremental route, which was not resistance-aware, laid ``byp_in[2]`` and ``byp_in[3]`` on 271 and 273 um of M2 (268 and 269 um of M6 when left alone). A hold buffer within 10 um of its end now stays where it is, and every incremental route is resistance-aware, as the main route is.

=============================  ==========  ==========  ==========
After the repair               first       second      third
=============================  ==========  ==========  ==========
Setup, SS (clk)                -365.3      -187.2      -63.4
Setup, FF (clk)                -96.3       -54.0       +42.9
Reset bound, SS                -128.1      -128.1      -128.1
Setup TNS                      -2,042.9    -940.3      -573.6
Hold, FF, all                  -243.2      -243.2      -243.2
Hold, FF, up to partitions     n/a         +5.1        +5.2
=============================  ==========  ==========  ==========

Before the repair every build stood at -77.5 (SS), +42.9 (FF) and -642.9 (TNS).

What is left
------------

- Setup -63.4 ps: ``wire7228`` drives 287 um of M2 in the north strip to the ``iw_wdata`` pins of ``u_slice2`` and ``u_slice3`` (398 ps of wire, a 1,198 ps slew at the pin). That is the main route's layer choice, not worked on yet.
- The reset bound (-128.1 ps): the reset path is 69 ps, and the bound loses the top's insertion delay of about 922 ps at SS, because the launch counts from the mean clock arrival. The insertion comes from the balance against the placed slices' clock pins (1.6 pF each, 1,441 ps slew). A routed slice view should bring it down.
- Hold at FF: every miss lies at a partition input (the placed slices from -211.8 to -243.2, and ``u_adu/dt_index[0]`` at -10.1, which the top will repair once the unit is listed in ``HOLD_REPAIR_PARTITIONS``).
- Bypass port skew: stage A arrives +8.1 to +42.6 ps from the mean at FF and stage B +2.4 to +31.8, within the 44.4 ps limit by 1.8 ps. Stage A's leaves 0 to 6 and 57 are clocked through a repeater in the south strip (``wire8426``), 136 um from them at the end of 320 um of wire; a trial outside the flow that moved it beside its leaves took the worst distance to 33.7 ps.

The 52.9 and 54.0 ps port skew and the -76.6 ps hold of runs/r24 came from sessions that read the saved guides (``read_guides``), which gave some nets no wire capacitance at all (0.0 fF on a net with 377 um of M2 guides). Those figures are withdrawn; a session that routes again in memory matched the flow within 1.1 ps.

No detailed route, GDS or sign-off run was made.

Bypass leaf repeaters
---------------------

Four more builds from the tree on (3 threads) followed at 4c4b005. The bypass clock report, by leaf group, showed that the wire repairs after the tree put the last repeater ahead of several bypass leaf groups on the line from the tree's middle to the channels, where the legalizer moved them into the strips. The clock balance now moves each such repeater to the middle of its leaves, unless most of its loads are other registers or its input net feeds other cells too (68c2bc3, six repeaters moved). ``wire8431`` is left in place: moved beside its two leaves, it stretched the routed net that feeds it from 219 to 516 um.

An attempt to keep the strips' long wires off M2 by cutting M2 in the strips to a tenth moved ``wire7228``'s net off M2 (287 um to 1 um) but pushed 25 bypass wires onto M2 in the south strip; it is not in the flow. The 668 nets that run from one repeater to the pins of two slices all had at least +204.5 ps of slack at placement, and the router assigns layers by resistance only to nets with negative slack (from the OpenROAD source; not confirmed for the installed binary), so these nets take M2 when M4 and M6 fill up.

=================================  ===========  ===========
After the repair                   4c4b005      68c2bc3
=================================  ===========  ===========
Setup, SS (clk)                    -63.4        -12.1
Setup, FF (clk)                    +42.9        +60.5
Reset bound, SS                    -128.1       -137.9
Setup TNS                          -573.6       -542.8
Hold, FF, up to partitions         +5.2         +5.3
Bypass, worst from the mean SS/FF  +41.4/+42.6  +31.0/+33.0
=================================  ===========  ===========

The worst setup path is now ``byp_out[492]`` with 161 um of M2; ``iw_wdata[21]`` stands at -0.5 ps. Why the reset bound lost 10 ps was not found. A build with ``imem_adu`` listed in ``HOLD_REPAIR_PARTITIONS`` at the global route alone added 1,226 hold buffers and took ``u_adu/dt_index[0]`` from -12.7 to -5.6 ps; where those buffers went was not checked, and the list is unchanged in the flow.
