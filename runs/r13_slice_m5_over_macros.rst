M5 over the slice's SRAMs
=========================

The slice did not route in runs/r12: global route left an overflow of 88,546, and detailed routing 172,588 violations after its first pass. This record finds the cause in the global router's model of the SRAMs, not in the floorplan, and changes the route script at commit a8d5725. Every trial below ran on the same globally placed database (``3_3_place_gp.odb`` of the main build of 73a62c0, which has the floorplan of runs/r10), without timing repair, with ``scripts/grt_trial.tcl`` or a copy of its commands, adjustment 0.15 on M2 to M5.

Cause
-----

The congestion report of the baseline route put almost all of its overflow over the macros, not in the channels or the band (gcell markers by region, five congestion iterations; the report stops at 20,000 markers):

::

    grt_trial: band          68 congested gcell markers
    grt_trial: channel0     678 congested gcell markers
    grt_trial: channel1     953 congested gcell markers
    grt_trial: channel2     332 congested gcell markers
    grt_trial: above        150 congested gcell markers
    grt_trial: macros     17819 congested gcell markers

The markers over the macros had no capacity in either direction (``capacity:0 usage:1 overflow:1``), and the guides of that route held 22 mm of M3 and 15 mm of M2 over the macros against 0.1 mm of M5. The SRAM's abstract obstructs M1 to M4 only, so M5 should have been free. The router's own resource table shows that it was not. With the twelve macros deleted from a copy of the database, M5 had 1,087,608 track resources; with them, 440,628, the same share of the die that M2 to M4 lost:

::

    with macros   M5  Vertical   440628   364060  17.38%
    no macros     M5  Vertical  1087608   805498  25.94%
    no PDN        M5  Vertical   466080   348096  25.31%

The global router blocks the top layer of the routing range over a macro whose obstructions reach the layer below it, because a single layer between an obstruction and the top of the range leaves no way to cross wires. With the partitions' range of M2 to M5 that took every M5 track over the SRAMs. A wire between the band and the rows above the macros then had only the three channels, which is what runs/r10 measured and what its trials could not cure.

Fix
---

``flow/common/global_route.tcl`` now gives a level with macros the signal range M2 to M6, with an adjustment of 1.0 on M6, so that M6 has no capacity and M5 over the macros is no longer the top layer. Before the database is written, the M6 guides (pin-access guides at the north pins) are dropped and the range is set back to M2 to M5, so the detailed router keeps to the partitions' layers. The action-data unit has no macros and is not affected.

=================================================  ===========  ===========  ===========  ===========  ==========
Trial (same placement, ``scripts/grt_trial.tcl``)  M2           M3           M4           M5           Total
=================================================  ===========  ===========  ===========  ===========  ==========
M2-M5, 5 iterations (as runs/r10)                  26,768       38,870       4,246        3,922        73,806
M2-M6, M6 at no capacity, 5 iterations             4,324        1,875        22,028       1,443        29,670
=================================================  ===========  ===========  ===========  ===========  ==========

The density trials of the same session (PLACE_DENSITY 0.45, and 0.40 with one site of padding) gave 71,800 and 75,827 with the old range, so the placement density was not the lever. A trial with the router's CUGR mode left 23,527 nets with overflow and was not pursued.

Rows above the macros
---------------------

With M5 available, a route of thirty iterations on the same placement fell to 18,250 (M4 13,421), and what was left still lay over the macros, now horizontal only: 11,202 of overflow at gcells with no horizontal capacity, inside the macro columns. The nets behind it join cells in different channels at 80 to 105 um, halfway up the upper macro row, for example:

::

    net10608: write-buffer BUFx3 at x 122.6 um -> SDFHx1/D at x 123 to 138 um and at x 40 to 49 um, y 90 to 104 um
    net8684:  BUFx2 at (128.9, 97.8) -> ICGx2/ENA at (51.4, 97.7)
    net10902: BUFx3 at (123.6, 86.7) -> SDFHx1/SI at (51.7, 120.0), AOI21x1/A1 at (51.8, 80.2)

Such a wire cannot cross a macro at all, and its way round through the five rows above the macros was full (238 of horizontal overflow there), while the way through the band is 150 um longer. Write data for every bank, each lane's read-clock enables and addresses, and the scan chains all need to get from one channel to another, and the north inputs get into the channels through those same rows. The macro rows were therefore moved down in whole steps of 2.16 um (eight rows, 45 M4 pitches), so that the band gives rows to the space above the macros, and each trial was floorplanned, placed and routed for five iterations from the synthesized netlist:

=======================================  ==========  ==========  ==========  ==========  ==========
Macro rows (y of the lower, upper row)   M2          M3          M4          M5          Total
=======================================  ==========  ==========  ==========  ==========  ==========
28.272, 75.072 um (5 rows above)         4,324       1,875       22,028      1,443       29,670
23.952, 70.752 um (21 rows above)        693         1,261       6,115       842         8,911
21.792, 68.592 um (29 rows above)        1,185       875         7,106       624         9,790
=======================================  ==========  ==========  ==========  ==========  ==========

Commit 1bfcc93 takes the rows at 23.952 and 70.752 um into ``flow/imem_slice/geometry.tcl``; the band under the macros is 23.7 um high. The outline, the pins and the supply pads do not move, so the top is not affected.

The slice through the flow
--------------------------

The main build then ran ``make route-imem_slice`` and ``make final-imem_slice`` from the floorplan with these changes. Two more settings had to follow on the way, each found in the run:

* With overflow left after its iterations, the global router drops the width-and-spacing rule of one clock net and starts all its iterations again (GRT-0273), net by net; the slice has 64 such nets, and the third restart was under way after 70 minutes. The route script now removes the rule from the slice's clock nets before routing and gives the slice 20 congestion iterations, since its overflow hardly fell after the 15th (commit 995c230).
* The repair at global route found the merge paths at -589 ps with the global route's parasitics (TNS -85 ns, 1,376 endpoints) and had gained 17 ps in 110 rounds. It was stopped and the slice's repair at global route is skipped (commit a055f2f). The worst path (``runs/excerpts/r13_imem_slice_grt_worst_path.txt``) runs from a read register of lane 1 through an ``INVx1`` that drives 72.6 fF at 950 ps of slew, a wire that the route had taken round the macros; skipping the repair also skipped the slew repair on such nets, which the next pass must restore.

=====================================  ==========================================
Stage                                  Figure
=====================================  ==========================================
Placement                              worst slack +33.6 ps with ideal clocks (global placement), 34.7% utilization
Clock tree                             371.2 ps mean insertion at SS, 241.1 ps at FF; 4,304 hold buffers; after repair -32.3 ps setup, -20.8 ps hold, TNS -64.2 ps (flow estimate)
Global route, 20 iterations            2D overflow 12,917 / 7,559 / 7,561 / 7,398 in the reports after 5, 10, 15 and 20 iterations; 25,029 in the final layer table (M4 16,431, M5 4,760, M2 2,199, M3 1,639)
Detailed route                         123,601, 54,796 and 52,111 violations after passes 0, 1 and 2 (about 25 minutes each on 12 threads); pass 3 was at 20% after 20 minutes when this pass ended, so no routed database was written
=====================================  ==========================================

The final layer table's overflow lies mostly over the macros (horizontal 15,980, vertical 5,511, by the congestion report's gcells), then in the band (1,992) and the rows above (671); the channels hold 727.

The layer table of the final route and the 52,111 violations that the detailed router could not clear say the same: the horizontal wires that must cross between channels still outnumber the rows above and below the macros once the clock tree's buffers and 4,304 hold buffers are in. The hold buffers are a consequence of the SRAMs' 80 ps clock lead, which makes the read registers' hold tight.

Not run or left open
--------------------

* The detailed route was left unfinished in its fourth pass when the session's time for runs ended, so the slice has no routed database, GDS, sign-off run, routed timing, IR or own-script figures from this build.
* The slew repair at global route was skipped together with the timing repair; the next pass should keep the slew repair.
* The ECO rehearsal ran only on the placed slice of the lowered rows: +36.2 ps through the squash gate of lane 0 with ideal clocks (``scripts/eco_rehearsal.tcl``).
* Ways still open for the overflow: fewer hold buffers at the read registers (a smaller SRAM clock lead), more rows above the macros taken from the band, or the crossbar laid out by bit.
