Run 17: the core inset by one row, every shape inside the outline
=================================================================

Run 17 is release 1.0's netlist (run 15's synthesis, 138,083 cells) on the same die with the core inset
by one 0.270 um row at the north and at the south edge. On release 1.0 the M1 and M2 row rails were
centred on the core's north and south edges, which were the die's, and so were their vias to the M5
straps: the GDS and the abstract reached beyond the block's SIZE at both edges. The checks of this run
moved to the router where they read DEF (``tools/README.rst``).

Floorplan
---------

==============================  ==============================  ==============================
Figure                          run 15                          run 17
==============================  ==============================  ==============================
die                             0 0 192.888 289.440 um          the same
core                            the die                         0 0.270 192.888 289.170 um
rows                            1,072                           1,070 (first row flipped, so
                                                                each rail keeps its net)
core area                       55,830 um2                      55,725 um2
utilization, floorplan check    54.0%                           54.1%
endcaps and taps                5,334 and 2,648                 5,324 and 2,643
macros                          11 placed by place_macro        the same boxes, placed by odb
pins                            297 signal pins                 the same positions
M5 and M9 straps                over the core and its rails     to the die's edges
M6 and M8 straps                from 0.369 and 1.300 um         the same
==============================  ==============================  ==============================

The macros stay where they were: the table macros stand on the die's south edge and the top
histogram macro reaches 289.408 um, both over the free rows, which place_macro refuses. The M5
straps run to the die's edges, so the table macros' VSS bars at 0 to 0.096 um and the top histogram
macro's VDD bar at 289.104 to 289.200 um keep their 10 and 5 vias; the M9 straps, which are the
block's supply pins, keep their whole length. The feed points of ``flow/power_sources.py`` come out
the same as those in the sign-off configuration.

Bounds
------

``make check-outline`` (``checks/outline.py``) on each layout, in um:

=====================  ===================================  ===================================
Shapes                 run 15                               run 17
=====================  ===================================  ===================================
DEF special nets       0 -0.023 192.888 289.463             0 0 192.888 289.440
DEF pins               0 -0.009 191.900 289.449             0 0 191.900 289.440
abstract, pins         0 -0.009 191.900 289.449             0 0 191.900 289.440
abstract, obstruction  0 -0.023 192.888 289.463             0 0 192.888 289.440
GDS                    0 -0.052 192.888 289.485             0 0 192.888 289.440
=====================  ===================================  ===================================

On run 15, 41 layers of the five sources left the outline: the rails on M1 and M2 by 9 nm, their
stacked vias up to 23 nm on M5, the M9 straps and supply pins by 9 nm, the abstract's obstructions
by 23 nm on every layer, and in the GDS the cells of the outer rows, by up to 52 nm. On run 17 the
rails stop at 0.261 and 289.179 um, and nothing leaves the outline.

Flow
----

From the floorplan to the GDS and the hand-off views in 7 minutes 45 seconds on eight threads.

==============================  ==============  ==============
Figure (flow)                   run 15          run 17
==============================  ==============  ==============
setup WNS, SS                   +75.0 ps        +66.1 ps
hold WNS, FF                    +12.9 ps        +10.9 ps
global route overflow           6 tracks        4 tracks
router markers                  0               0
ECO cells new, resized, moved   2,735           2,709
cells after routing             156,178         156,657
utilization                     56.4%           56.6%
==============================  ==============  ==============

Checks
------

The project's own checks passed 14 of 14 on the routed design and 11 of 11 on the CI flow's DEF,
with the outline check and its self-test among them. The port registers' mean clock arrivals lie
within 10 ps of run 15's table in the integration notes, the ``tbl_*`` group at SS the furthest
(286.7 ps against 295.0 ps). Sign-off's routing and grid checks alone (``--only routing,grid -j 4``)
passed, 6 of 6 and 7 of 7 items, in 21 minutes. The whole sign-off has not run on this layout, so ``runs/signoff.csv``
still holds run 15's figures, and the committed views in ``views/`` are still run 15's.
