One more M5 pair at channel C's west end: runs 33 and 34
========================================================

Release 1.1 adds one M5 strap pair (VSS and VDD) at the west end of
channel C in both outlines. Runs 33 (base) and 34 (narrow) built it on
release 1.0's synthesized netlist, the netlist of run 32, so that the
grid's effect is recorded apart from the clock gates. Both layouts went
from the floorplan to GDS with the layout flow of commit 4c50668 (as at 5190af0) and the
new power grid script, and then through the sign-off command's grid,
power and IR checks only. The macro powers include the 4 mW and 1.5 mW
that the specification adds, so all drops and powers here are estimates.

Cause
-----

The rails of channel C start at way 4's halo (x = 238.46 um). The
regular pair nearest to that end, at 237.90 um and 238.09 um, stands over
the halo and stops 0.3 um short of them, so their west ends were fed only
from the pair at 243.30 um, 5 um east. In run 32 two clock buffers at the
west end of the row at y = 105.03 um set the base's VDD peak there, and
the narrow outline's two peaks sat at the same end of other rows (see
the record "Static IR drop of both outlines", The peaks).

The change
----------

The power grid script finds the channels from the placed flow-table
macros. Every gap between two columns that is wider than a halo is a
channel, and the third from the west is channel C. The pair goes at the
first site 0.15 um east of the rails' west end where its via stacks keep
0.15 um clear of every north and south pin, and it must lie within half
the pair pitch (2.7 um) of that end. The narrow outline's east band pair
now uses the same search. Both floorplan logs read:

::

    floorplan: an M5 pair at 238.626 um in channel C

and the narrow one also, as in release 1.0:

::

    floorplan: an M5 pair at 282.258 um in the east band

The VSS strap is centred at 238.626 um and the VDD strap at 238.818 um.
Nothing else in the grid changed, and no setting was added.

The die, the macros' places and orientations and every pin shape are
those of run 32 in both outlines. The DIEAREA line, the macros'
COMPONENTS lines and the whole PINS section of each final DEF are equal
to run 32's, supply pins included. The floorplan check of release 1.0
passed with 10 of 10 rules on both placed layouts (``make
check-floorplan``) and on both routed ones.

Results
-------

The sign-off command's IR items:

::

    run 32  base    drop/VDD 1.8759 % (at most 2), 13.1 mV at clkbuf_2_1_0_clk (239.166, 105.03)
    run 32  base    drop/VSS 1.2741 % (at most 2), 8.92 mV at _070071_ (81.648, 143.1)
    run 33  base    drop/VDD 1.1997 % (at most 2), 8.4 mV at macro_branch33005 (35.424, 105.57)
    run 33  base    drop/VSS 1.0421 % (at most 2), 7.29 mV at clkbuf_5_5_0_clk (282.798, 176.04)
    run 32  narrow  drop/VDD 1.5113 % (at most 2), 10.6 mV at macro_branch65567 (238.842, 170.37)
    run 32  narrow  drop/VSS 1.2357 % (at most 2), 8.65 mV at rebuffer27532 (238.761, 131.22)
    run 34  narrow  drop/VDD 1.0104 % (at most 2), 7.07 mV at clkbuf_7_3__f_clk (26.784, 153.63)
    run 34  narrow  drop/VSS 1.0394 % (at most 2), 7.28 mV at clkbuf_leaf_472_clk (289.116, 143.64)

and the three checks of each run:

::

    base     PASS  grid         7 of 7 items passed, 160 s
    base     PASS  power        4 of 4 items passed, 469 s
    base     PASS  ir           2 of 2 items passed, 667 s
    base     SIGNOFF PARTIAL kluang_ifc (not signed off): 3 passed
    narrow   PASS  grid         7 of 7 items passed, 130 s
    narrow   PASS  power        4 of 4 items passed, 514 s
    narrow   PASS  ir           2 of 2 items passed, 698 s
    narrow   SIGNOFF PARTIAL kluang_ifc_narrow (not signed off): 3 passed

=======  ====  ===========================  ===========================  =========  =========
Outline  Rail  Run 32 (release 1.0)         Run 33 or 34 (grid pair)     Power, 32  Power, new
=======  ====  ===========================  ===========================  =========  =========
Base     VDD   1.88% (13.1 mV), channel C   1.20% (8.4 mV), west band    108.6 mW   108.2 mW
Base     VSS   1.27% (8.9 mV), channel A    1.04% (7.3 mV), east band
Narrow   VDD   1.51% (10.6 mV), channel C   1.01% (7.1 mV), west band    108.8 mW   108.0 mW
Narrow   VSS   1.24% (8.7 mV), channel C    1.04% (7.3 mV), east band
=======  ====  ===========================  ===========================  =========  =========

The worst drop of each outline is now 1.20% (base, VDD) and 1.04%
(narrow, VSS), which leaves the top 0.80 and 0.96 points of the 2% limit
instead of 0.12 and 0.49. Over the first micrometre of channel C's rows
(x = 238.46 um to 239.46 um, between the south and north bands), where
the peaks were, the worst drop fell as follows:

=======  ====  ===========  ===========
Outline  Rail  Run 32       Run 33 or 34
=======  ====  ===========  ===========
Base     VDD   13.1 mV      3.0 mV
Base     VSS   7.5 mV       2.9 mV
Narrow   VDD   10.6 mV      3.5 mV
Narrow   VSS   8.7 mV       3.3 mV
=======  ====  ===========  ===========

Channel C as a whole now reads at most 0.62% on VDD and 0.69% on VSS in
the base, and 0.62% and 0.65% in the narrow outline.

The new peaks lie at other rail ends with clock buffers at them. Both
VDD peaks are at the east end of a west band row cut by the halo of a
small macro: the marking macro's in the base (x = 35.77 um), and the
application-class macro's in the narrow outline (x = 27.40 um). The
base's VSS peak is at the west end of an east band row at the field's
east halo (x = 281.7 um) in the north macro row, where the base has no
extra pair. The narrow VSS peak is among the miss port registers in the
middle of the east band, between the band's pair and the next regular one.
At the base's new VDD peak run 32 read 4.5 mV and run 33 reads 8.3 mV,
so that peak comes from where the new placement put its buffers rather
than from the grid.

The power fell by 0.5 mW (base) and 0.8 mW (narrow) with the same
workload. The clock network accounts for it, at 8.77 mW against 9.28 mW
in the base and 8.42 mW against 9.54 mW in the narrow outline. The power
check does not see the grid's resistance, so the difference comes from
the clock tree of the new placement.

.. image:: images/ir_drop_base_grid_pair.png

.. image:: images/ir_drop_narrow_grid_pair.png

The maps are drawn by ``make ir-map`` from the voltage reports and final
DEFs of runs 33 (base) and 34 (narrow), in the same way as release 1.0's
maps in the record "Static IR drop of both outlines".

Layout figures
--------------

The layout's own reports, against the same reports of run 32:

=========================  ===========  ===========  ===========  ===========
Figure                     Base, 32     Base, 33     Narrow, 32   Narrow, 34
=========================  ===========  ===========  ===========  ===========
Setup slack at SS          +4.1 ps      +1.0 ps      +6.7 ps      +8.9 ps
Hold slack at FF           +9.1 ps      +10.0 ps     +10.1 ps     +10.0 ps
Router violations          0            0            0            0
Cells and taps, routed     12,241 um2   12,151 um2   12,218 um2   12,290 um2
Utilization, routed        46.5%        46.2%        54.9%        55.2%
=========================  ===========  ===========  ===========  ===========

Release 1.0's sign-off read +1.1 ps of setup slack in the base where the
layout's report read +4.1 ps, so the base of run 33 may be short of
timing at sign-off. The narrow layout routed 72 um2 more cells than run
32, 0.3 points above release 1.0's 54.9%. The floorplan check of release
1.1 holds a routed layout to release 1.0's utilization, and it fails run
34 on that rule alone:

::

    FAIL utilization   55.2%, 12290 um2 of cells on 22250 um2 free (routed: at most 54.9%); 55.2% is over the ceiling

It passes run 34's placed layout (51.4%, at most 52.2%) and both of run
33's (43.0% placed, 46.2% routed).

What was not checked
--------------------

Only the grid, power and IR checks ran. Timing, electrical rules,
routing, DRC, LVS, equivalence and the testbench on the final netlists
were not run on either layout, and neither were the project's own scan,
reset and SLVT checks. The flow has given identical DEFs from the same
inputs before (run 32), so the changes in slack, area and clock power
follow from the pair through a new placement and tree. Whether they are
more than the spread that any small change of the floorplan gives was
not measured. The channel A west end (VSS, 6.9
mV in run 33) and the rail ends at the small macros' halos keep one-sided
feeds and were left as they are.
