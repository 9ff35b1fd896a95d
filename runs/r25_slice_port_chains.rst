Instruction slice: port chains after the global route's repair, and where the router's violations lie
======================================================================================================

This record continues runs/r22 on the same netlist, floorplan, placement and clock tree (``4_cts.odb`` of 5a5d1aa, die 255.96 x 135.81 um). Every trial below starts from that clock-tree database and runs the flow's own global-route stage (10 congestion rounds at the platform's adjustment of 0.25, M5 at 0, then repair) in a work folder of its own. Congestion is counted with ``scripts/slice_markers.py``, which adds up the overflow of a congestion report (or the markers of a router report) by slice region: the band, each group's channel below and above it, and each macro.

What the repair did to the route
--------------------------------

The final table of the committed flow's global route (1,349 overflow, runs/r22) is printed before the repair. Its congestion report after the repair held twice as much:

==============================  ==================  ==================
Region                          before the repair   after the repair
==============================  ==================  ==================
macro1E_high, no capacity       448                 1,004
macro0E_high, no capacity       86                  457
macro1W_high, no capacity       19                  247
band, horizontal                168                 219
All regions                     1,353               2,699
==============================  ==================  ==================

Over a macro, M2 and M4 are blocked, so a horizontal wire there has no track at all. The nets of those markers were traced in the database: 1,284 of the 2,223 overflow over the macros came from nets between a north input and a hold buffer, or between two hold buffers, and 564 from read data. After the tree, 16 cells on north-port nets stood above the band; after the repair, 126. Repair had put its hold buffers of north inputs in front of the port's existing buffers, and legalization moved each to the nearest free site from the pin, which over a macro lies in a channel (``bc_field[150]``: pin at x 117.7 um, new buffer ``hold12502`` at (122.6, 103.7) in the upper channel of group 1, the older one under the pin at the band's edge).

The slice's global-route hook now brings such cells back before each legalization of the stage, with the same script that puts the port cells under their pins after the tree (``flow/imem_slice/global_route.tcl``).

==============================  ==================  ==================  ==================
Figure                          5a5d1aa             P                   P2 (b2586e7)
==============================  ==================  ==================  ==================
Port-chain cells moved          none                every chain cell    chain cells outside the band
Overflow after the repair       2,699               1,437               1,443
Setup WNS, global route (SS)    -126.6 ps           -271.0 ps           -126.65 ps
Setup TNS                       n/a                 -1,045.6 ps         -570.9 ps
Hold after the repair (FF)      -43.2 ps            n/a                 -43.22 ps
==============================  ==================  ==================  ==================

P2's overflow after the repair, gcell by gcell over the macros (``scripts/congestion_map.py``): what is left stands at the east pin edges of channels 1 and 0, above and below the band, and in a column of the band below channel 1's east edge.

.. image:: img/imem_slice_r25_congestion.png

P moved every cell of each port chain, those that the repair had placed in the band too. Its worst path then ran from a read register of lane 1 to ``scan_out[0]``: the repair's buffers of that output had gone under the pin, and ``rebuffer9911`` drove the rest of the way alone (593.9 ps slew, 197.7 ps of wire). P2 holds every cell in the band in place while the chains are followed, so a chain ends at its first cell in the band. Its setup is that of the committed flow again; the worst path is the scan input of a write register, which functional sign-off does not time.

Hold at the end of the repair stays at -43.2 ps, at ``g_lane[0].read_s1[34]/SI``, fed by the scan output of ``g_lane[1].read_s1[59]``. The link crosses from lane 1's read clock to lane 0's, whose tree reaches the capture register about 150 ps later at FF; seven hold buffers stand on the link already, and repair stopped there (``RSZ-0064``).

A regional adjustment (P3)
--------------------------

A third trial halved M2 and M4 in 10 x 10 um boxes of the band beside each macro's read-pin corner (``set_global_routing_region_adjustment``), to spread the read wires' turns into the band. The router then reported 4,077,316 tracks of M4 against 426,103 and ended at 8,207 overflow (M2 2,219, M4 5,275), 3,674 of it horizontal in the band itself, with setup at -217.0 ps. The adjustment was not applied as meant, and the trial was dropped.

Detailed route
--------------

The committed flow's route of r22 (2,699 after the repair) was routed again on 8 threads with a marker report after every pass, and stopped in its fourth pass. P2's route followed on 8 threads.

=========  =====================  ==================
Pass       5a5d1aa                P2
=========  =====================  ==================
0          41,057                 37,284 (26 min)
1          16,210                 14,323 (29 min)
2          15,212                 13,020 (24 min)
3          10,883 (70% of it)     5,728 (23 min)
4                                 4,604 (16 min)
=========  =====================  ==================

The markers after pass 1 by region (``scripts/slice_markers.py``):

::

  band               Lef58EolKeepOut                              4744
  band               Short                                        2022
  band               Metal Spacing                                1250
  band               Lef58SpacingEndOfLine                        1085
  macro1E_high       Short                                         482
  band               Lef58CutSpacingTable                          458
  channel1_low       Short                                         387
  channel1_high      Short                                         317

Two spots hold 1,974 of the 16,210: the band's top and bottom 5 um at x 121 to 145 um, the corners where channel 1 meets the band. There the read data of the east macros of group 1 (lanes 2 and 3, bank 1) comes down the channel beside the pins at x 142 um and turns east into the band. About 90 of each macro's 240 read registers stand in the band under the macro rather than in the channel's column, and the read data also feeds a gate there. The other markers in the band lie mostly on M2 in its middle rows (2,900 on M2 between 10 and 26 um above the band's lower edge), where the merge is packed.

By P2's fourth pass the band's middle was clean, and what was left sat at the read-pin fields of the east macros: 803 markers in the 8 um tile at (136, 88) um, 595 at (136, 40), 313 at channel 0's east pins (48, 40), against 89 at channel 1's west pins. Most are shorts and end-of-line rules on M3 and M4 between read-data nets. The supply straps differ at the two edges. M5 strap pairs stand every 5.4 um, and in channel 1 the last VSS strap lies at x 140.86 to 140.98 um, 1 um west of the east macros' pins at x 141.98, with a via stack down to the rails every 0.54 um (``VIA45``, ``VIA34``, ``VIA23`` and an M3 pad, 174 stacks outside the band). Each stack closes M3 and M4 there, so the 256 read pins, on consecutive M4 tracks, have 0.8 um to rise to M5 or drop to M3. The west macros' pins at x 120.97 um have 3.7 um of free channel before the first strap. In channel 0 the strap pair stands over the east macros' pin column itself (x 54.46 to 54.77 um, pins at 54.47), without vias there.

Two trials took the supply vias and pads off every strap within 1.5 um of a macro's pin edge in the global-route hook: on the channel side outside the band (P4: 696 shapes, the 174 stacks of that VSS strap), and in the band's first 6 um as well, where the read wires turn (P5: 1,136 shapes). The rails there keep the straps 5.4 um away on either side. Both were routed on 6 threads; the count is the router's, the pin-field share that of its marker report (within 8 um of a pin edge and 13 um of the band's edge).

=================================  ===========  ===========  ===========
Figure                             P2           P4           P5
=================================  ===========  ===========  ===========
Overflow after the repair          1,443        1,465        1,325
Setup WNS, global route (SS)       -126.65 ps   -118.0 ps    -100.5 ps
Hold after the repair (FF)         -43.2 ps     -1.2 ps      -15.7 ps
Pass 0                             37,284       37,169       36,261
Pass 1                             14,323       14,336       13,623
Pass 1 at the pin fields           6,287        6,725        5,670
Pass 1 at channel 1's east pins    3,402        3,734        3,154
=================================  ===========  ===========  ===========

Taking the vias off beside the pins changed the count at pass 1 by no more than the trials differ among themselves (P4 7% more at the pin fields, P5 10% fewer), so the strap's vias are not what holds the pin fields, or not alone, and the change is not in the flow. Both routes were still running when this record was written. The hold and setup figures move by tens of ps between trials that differ only in the supply vias, through the placement of the repair's buffers.

P2's route went on to 3,872 violations after pass 5 (``DRT-0199``) and was stopped there. Of the 4,064 markers in that pass's report, 2,930 lie within 8 um of a macro's read-pin edge and within 13 um of the band's edge: 1,894 at channel 1's east pins, 492 at channel 0's east pins, 271 at channel 1's west pins, 122 at channel 0's west pins and 151 at channel 2's.
