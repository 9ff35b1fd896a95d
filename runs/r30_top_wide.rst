Top at 1,194.912 um: global route on the wide-channel slice
============================================================

This record follows runs/r28 onto the top drawn for the slice's wide-channel layout (runs/r27, the flow since ab758e7): the die is 1,194.912 x 146.14 um (174,624 um2), each slice 265.95 um wide, the channels between the partitions 10.098 um (10.314 um east of ``u_adu``). The partitions are the placed slice view of that layout and the routed, signed-off unit (views of runs/r23). Command: ``make NUM_CORES=1 grt-zeolite_imem`` from the flow at ab758e7 (the top's files are the same at a3afc19). Slack is in ps, setup at SS and hold at FF, from the lines that the flow's stages print. The build folder was lost with the build machine after the run; the figures below were read from its logs at the time, and no picture or report excerpt was kept.

============================================  ===========================  =====================
Figure                                        r28 (1,154.952 um)           This run (1,194.912 um)
============================================  ===========================  =====================
Setup after the tree's repair                 n/a                          -216.2
Hold after the tree's repair                  n/a                          -120.7, at a scan input in ``u_regmap``
Global route overflow                         0                            0 (M6 31.7% of its tracks used, M7 1.7%)
Global route wire length, nets                n/a                          1,074,688 um, 23,410 nets
Setup after the repair on the global route    +8.4                         -216.5 (reset bound)
Worst setup on a functional path              +8.4                         -62.5, ``u_regmap`` access write to ``st_clear[29]``
Hold up to the partitions (FF)                +4.0                         +5.1
Hold with the partitions' inputs (FF)         -227.3 (worst slice input)   -157.1
Strip nets with 50 um of M2 or more           7                            538 made again, 6 left
M6 guides over ``u_slice1``                   n/a                          741 of 1,922 free tracks (38.6%)
============================================  ===========================  =====================

Setup. The worst path is the reset bound: ``rst_n`` to the partitions' reset ports (``core_rst_port_n``) and the top's reset distribution (``rst_dist_n``), -216.5 ps against -136.3 ps in runs/r28. The top's clock insertion follows the clock load of the placed slice views, which carry no tree, so the bound against it is not a figure of the routed design; it is judged again on routed slice views. On functional paths the worst are ``u_regmap``'s access write to ``st_clear[29]`` at -62.5 ps and ``u_regmap``'s instruction write data to ``u_slice3`` at -52.7 ps: the register port stands over the unit in the middle of the die, which is 40 um wider than in runs/r28 (1,154.952 um).

Hold. Up to the partitions' inputs the top meets hold at FF (+5.1 ps); at the inputs the placed slice views give -157.1 ps, which the top leaves to the partitions (the list of partitions whose input hold the top repairs stays empty, runs/r28).

Not run: no detailed route, no final stage and no sign-off run of the top; the top waits for routed slice views.
