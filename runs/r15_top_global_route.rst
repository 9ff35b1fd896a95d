Top on placed views, global route again
=======================================

The top was rebuilt on the new machine from synthesis through its clock tree with the views of the placed partitions (``make place-zeolite_imem``, ``cts-zeolite_imem``, then ``grt-zeolite_imem`` with ``-o`` on the partitions' databases, NUM_CORES=3, commits 73a62c0 to 80648bc). The slice's view came from its placement before the macro rows were lowered (runs/r13); its pins and outline are the same as after. The aim was to see whether the top's global route converges within its 50 rounds now that the slice's north pins are spread, before views of routed partitions exist.

Clock tree
----------

As in runs/r11, the placed views carry their unbuffered clock nets, so the feeds arrive late and the tree is about 800 ps deep (``runs/excerpts/r15_zeolite_imem_clock_balance.txt``):

::

    clock balance: 15 root and 13 feed buffers; top registers at 793.6 ps, partitions' registers 790.2 to 815.7 ps
    worst slack max -75.4   (flow estimate after repair, SS)
    worst slack min -166.9  (flow estimate after repair, FF)

Global route
------------

The route was stopped in its 21st round after an hour. The sum of gcell overflow in its congestion reports (each report stops at 10,000 gcells, so the later sums are low bounds):

======  ==============
Round   Overflow
======  ==============
5       22,623
10      15,530
15      13,997
20      14,061
======  ==============

The overflow had stopped falling. At round 20 it is all horizontal, and lies over ``u_slice1`` (3,457) and ``u_slice2`` (3,552), which carry both halves of the broadcast, less over the outer slices (1,118 and 1,483), and in the north (2,272) and south (2,172) strips. Over the slices it gathers at the heights of the supply bands (y 0 to 10, 50 to 60 and 100 to 110 um), where the via stacks from M8 to the slices' pads take the M6 tracks, and in the 30 um under the slices' north edges, where the broadcast reaches its pins. The busiest nets are ``alu_ctl`` (south strip), ``bcw_field`` and ``bce_field``, and the repeaters that the placement put on them.

Diagnosis and what follows
--------------------------

The horizontal capacity over a slice is M6 alone, and the three bands remove it over 9.6 um of the 124 um height. The broadcast leaves ``u_adu`` from pins packed at every third M4 track in its top 41 um, so its wires all start within 43 um of the slices' north edges and must be pushed south by rip-up, which this router does only slowly. Two changes are indicated and were not made in this pass: spread ``u_adu``'s broadcast pins over its whole height (its west and east edges are 76 um high), and leave the supply bands out of the M6 corridor where the broadcast runs, or narrow them. Either needs the partitions rebuilt.

Not run or left open
--------------------

* The top has no converged global route, no detailed route and no GDS. No whole sign-off run, flat timing on routed netlists or M6 count of a converged route.
