Way 5's read logic in the east band
===================================

In the base outline the routing stage of run 13 ended its three router
calls with 63 violations, and only the ECO stage's routing cleared them.
Every one of them lies within 2.5 um of the west edge of column 5 (x from
245 to 250 um), 56 of them on M6, for example:

::

    violation type: Lef58EolKeepOut   srcs: net:_015086_ net:net1161
        bbox = (247.2750, 102.7840) - (247.2850, 102.7840) on Layer M6
    Violations left: 38 Short on M6, 12 Lef58EolKeepOut on M6, 4 Lef58SpacingEndOfLine on M6, ...

The global router had already marked the place. Its congestion warning in
run 13 reads "27% of the die asks for more than detailed routing can fill,
up to 137% near (247.4, 45.6) um", which is the pin edge of way 5's south
macro.

Which cells go east, and why
----------------------------

We traced the read buses of each way through run 13's placed DEF, from the
macros' ``rd_out`` pins through the depth multiplexers (AO331) into the
``read_word_q`` registers, and on through the SEC-DED and compare logic to
the next register stage. The cone is about 2,100 cells and 310 um2 a way.

===  ==============================  =========================================
Way  Pins face                       Where its read logic was placed
===  ==============================  =========================================
0    channel A                       channel A and south band, 130 um2 west
1    channel A                       channel A and south band
2    channel B                       channel B and south band
3    channel B                       channel B and south band
4    channel C                       channel C, 191 um2 in the east band
5    channel C                       all of it in the east band
===  ==============================  =========================================

All 514 sinks of way 5's ``rd_out`` nets, and all 256 ``read_word_q``
registers, stood east of the field (x > 281.7 um), so 512 read buses
crossed column 5 on M6. Nothing in the east band calls for them. Their
ends are way 5's own registers and hit selection, and outside the cone
(nets of over 60 pins left out) they connect to the macro pins (512), to
the rest of way 5's logic and to hit selection, and to no port register.
The east band of the base holds
the narrow strip, so it is the one sparse area beside the field (37% after
global placement, against about 50% in the channels and bands). The
placer's density spreading moved the whole of way 5's logic, write and
compare paths with it, into that space as one cluster, and part of way
4's after it. Channel C itself stood at 51%, as channels A and B did.

The narrow outline places way 5's logic in its 12.8 um east band too
(2,276 of 2,455 cells in run 23), and there the routing stage ended clean
in one call. The crossing alone is therefore not enough to leave
violations. What differs is that the base spreads the cluster over the
wider band, which lengthens the buses over the macro.

Trials
------

Both trials held the read logic to an inclusive region during global
placement only, and removed the region before repair, so that new buffers
could go anywhere. The router's placer closes such a region to all other
cells. The patches that made them are runs/patches/read_region_ways45.patch
and runs/patches/read_region_way5.patch, against flow/global_place.tcl of
commit fa7ec5c, on run 13's netlist and floorplan.

Run 24 held the read logic of ways 4 and 5, up to the second register stage
(4,813 cells), to channel C and the north and south bands over columns 4
and 5. Way 5's logic moved into the north band (1,994 of 2,601 cells),
away from its south macro's pins, and the logic displaced from those bands
pushed way 3's read logic east instead. The paths from the compare key
(``u_flow_table.u_arbiter.compare_key``, north band) into
``u_flow_table.u_hit_select.entry_q`` grew by 80 ps.

Run 25 held only the cells that way 5's buses feed (the multiplexers and
``read_word_q``, 642 cells) to the east half of channel C and the bands over
column 5. Those cells moved, but the decode and compare logic behind them
stayed east, so the crossing moved to the register outputs, and more of way
4's logic went east (1,564 of 2,685 cells). Global routing still reported
the peak at the same edge.

=======================  =============  =============  =============
Figure                   Run 13         Run 24         Run 25
=======================  =============  =============  =============
Setup WNS after placing  -68.2 ps       -147.4 ps      -124.0 ps
Setup TNS after placing  -5,918 ps      -20,359 ps     -22,063 ps
Setup WNS, global route  -61.1 ps       not run        -96.7 ps
Setup TNS, global route  -6,809 ps      not run        -18,199 ps
Die over 100% (GRT)      27%            not run        22%
Peak demand              137% at        not run        137% at
                         (247.4, 45.6)                 (247.4, 30.8)
=======================  =============  =============  =============

Decision
--------

Both fixes cost more than they gain. Each gave up 55 to 80 ps of setup
slack, which the base, signed off at +1.1 ps, does not have, and neither
took the demand at column 5's pin edge below run 13's. We keep run 13's
placement. The routing stage goes on leaving these violations, and the ECO
stage's routing, which reroutes every changed net anyway, clears them; the
sign-off runs count the violations of the final database, which has none.

What was not tried: fencing way 5's whole logic (write and compare paths
too) with room for the logic that it would displace, which needs a wider
channel C and so a new outline, and moving the small macros to free the
north band. Neither fits the frozen outline.
