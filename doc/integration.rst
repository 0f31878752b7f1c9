Kluang-IFC integration notes
============================

The chip places four Kluang-IFC slices. Each is one flat hardened block,
``kluang_ifc``, delivered in two outlines: the base outline for today's
floorplan, and the narrow outline once the flow-statistics exporter east
of the slice takes a strip of its east edge. The two outlines have the
same RTL, ports, timing targets and west, north and south edges. What the
ports carry is in the Kluang-IFC interface, and the design behind them in
the Kluang-IFC specification.

Views
-----

``make eco-handoff`` writes the views of release 1.2's routed block, the
ECO's layout, into build/eco/flow/handoff/, and ``make eco-handoff
OUTLINE=narrow`` those of the narrow outline into
build/eco/narrow/handoff/. ``make handoff`` writes those of the frozen
layouts of release 1.1.

=======================  ===========================  ==========================================
View                     File                         Notes
=======================  ===========================  ==========================================
Layout                   ``kluang_ifc.gds``           The standard cells' layouts merged in, the
                                                      15 macros empty (see below)
Abstract                 ``kluang_ifc.lef``           Pins, supply pins and obstructions
Netlist                  ``kluang_ifc.v``             The routed netlist, with scan
Parasitics               ``kluang_ifc_slow.spef``,    Extracted from the routed block
                         ``kluang_ifc_fast.spef``
Constraints              ``kluang_ifc_slow.sdc``,     The functional constraints as signed off
                         ``kluang_ifc_fast.sdc``
Timing model             ``kluang_ifc_slow.lib``,     SS 0.63 V 100 C and FF, in ps
                         ``kluang_ifc_fast.lib``
=======================  ===========================  ==========================================

The PDK has only abstracts, and no layout, for the four macro masters
(``fakeram7_256x256``, ``fakeram_256x64``, ``fakeram7_256x32`` and
``fakeram7_64x256``). In the GDS the 15 macros are therefore instances of
four empty cells, which the GDS merge lists in its log as black boxes. The
chip merge must supply the layouts of these four cells.

Each corner's views are written in a session that loads that corner alone.
With both corners loaded, the fast model would take the slow corner's
clock-to-output times and hide hold misses at the top. In run 32 the models
give the base's ``res_valid`` 426 ps after ``clk`` at SS and 260 ps at FF. The timing
models are written without a driving cell or load, because a driving cell
on ``clk`` would be counted into every arc. The top brings its own. Paths
that touch the SRAMs rest on typical-only views and are estimates.

Outlines
--------

=========================  =================  =================
Quantity                   Base               Narrow
=========================  =================  =================
Die and core, um           314.010 x 209.250  294.516 x 209.250
Removed from the east      none               19.494 um
Standard cells and taps    12,241 um2         12,218 um2
Utilization of free area   46.5%              54.9%
Run                        32                 32
=========================  =================  =================

The die equals the core, with the origin at the south-west corner. The
narrow die is the base die cut at x = 294.516 um. The macros, their halos
and every pin of the west, north and south edges are identical in both
outlines, and so are the straps west of the cut, apart from one more M5
pair in the narrow east band.

Pins
----

============  ======  =====  ============================================
Edge          Pins    Layer  Interfaces
============  ======  =====  ============================================
West          545     M4     ``hdr_``
North         514     M3     ``res_``
East          516     M4     ``miss_``, ``ins_``
South         116     M3     ``reg_``, ``scan_``, ``clk``, ``reg_clk``,
                             resets
============  ======  =====  ============================================

East pins keep their order from south to north and their layer and shape
in both outlines. The base packs them between y = 126.7 um and 176.2 um.
The narrow outline spreads them evenly, 0.192 um apart from y = 102.012 um
to 200.892 um, so that their port logic does not crowd the narrow east
band.
The exporter's facing pins must follow them.
North and south pins lie between 5 um and 288.5 um from the west edge.
Signals inside the block use M2 to M7, and the abstract blocks M1 to M8
over the whole block, so the top crosses it on M9 only.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on the block's M7 and M8 straps, at a pitch
of 21.6 um for each rail (M8 straps 1.6 um wide). The top joins its grid
to the M8 straps from M9. The block's static IR drop limit of 2% is its
own budget, measured from its supply pins, and the block was signed off
with each rail fed over its M8 straps. The chip grid's drop down to those
straps adds to the block's own. The figures of the release run are under
Release 1.0 below, and the place of each peak is in the run record Static
IR drop of both outlines.

Clocks
------

=============  ============  ======================  ======================
Clock          Period        Mean arrival, SS        Mean arrival, FF
=============  ============  ======================  ======================
``clk``        941 ps        328 ps (295.5 ps)       201 ps (184.6 ps)
``reg_clk``    4 ns          246 ps                  152 ps
=============  ============  ======================  ======================

The arrivals are those of the base in run 32, from the clock port to the
registers, with the BUFx2 driver that the signed-off constraints put on
each clock port (31 ps at SS and 14 ps at FF on ``clk``). In parentheses
is ``clk``'s arrival from the block's pin, without that driver, which is
what the timing model assumes, since the top drives ``clk`` itself. Port
budgets count from the mean arrival, so the top must clock the header
source, the ingress pipeline and the slow path so that their port
registers see the same edge, within the skew that the budgets of the
Kluang-IFC specification, Timing budgets, leave. ``reg_clk`` is
asynchronous to ``clk``. In the ``shift`` mode both clocks run at 10 ns
from one edge, and ``scan_en`` is an input of ``clk`` with a 4 ns budget
that reaches the registers and clock gates of both clocks.

Resets and test
---------------

``rst_n`` and ``reg_rst_n`` are asynchronous, independent and low for at
least 4 cycles of their own clock. The ingress pipeline resets its credit
state with ``rst_n``, as the Kluang-IFC interface, Result output, says.
During scan shift both resets are held high.

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 hold the ``clk`` registers (960 to 962 each) and chain 15 the 555
``reg_clk`` registers. The chains are stitched by placement, so their
order and polarity differ between the outlines and between layouts.
``make scan-sim`` traces them from the routed netlist and prints each
chain's length and whether it inverts.

Checking the views
------------------

``make check-handoff`` reads both outlines' views the way a top reads
them and holds them against the routed blocks. The views are taken from
build/flow/handoff/ and build/narrow/handoff/ (``BASE_VIEWS`` and
``NARROW_VIEWS``), and the check fails at once if either folder is
missing. For each outline and corner, one router session builds a top
with a single instance of ``kluang_ifc``, from the abstract and the
timing model, with every pin wired straight to a top port. It takes its
clocks, uncertainty, derates, case analysis, port exceptions and budgets
from the corner's SDC view. Each budget in that SDC counts from a
reference register, the one nearest the mean clock arrival, and the top
has no tree of its own. So the top moves each input budget by that
register's late arrival for setup and its early arrival for hold, and
each output budget the other way round. Loads and driving cells are left
out, as they were when the model was written. A second session times the
routed database with the same corner's SPEF and the model's constraints.

For each port the check compares the setup and hold slack at an input,
and the latest and earliest clock to output time at an output. A figure
passes within 1 ps or 1% of its arc, whichever is larger. At an output
the arc is the clock to output time, and at an input it is the setup or
hold time at the pin that the block's own slack implies. The check fails
on a missing view, on a port that the block, the abstract or the model
lacks, on a figure that is timed on one side only, and on a figure out
of tolerance. It also holds every signal pin of each abstract to the
routed DEF (edge, layer and rectangle), and the narrow abstract to the
base one. West, north and south pins must be identical, and east pins
must keep their order from south to north, their layer and their size.

Each abstract is also held to its outline's pin list of release 1.0
(tests/cases/pins_release_1_0_base.txt and
tests/cases/pins_release_1_0_narrow.txt), so that a later release keeps
release 1.0's pins exactly. ``make pin-lists`` wrote the lists from the
routed DEFs of run 32 (``PIN_RUN``, ``PIN_DEF`` and ``PIN_NARROW_DEF`` name
the run and its layouts). A line holds one pin shape: the pin's name,
direction and edge, the layer, and the rectangle in um from the die's
south-west corner, for example::

    res_valid        OUTPUT north  M3     135.792    209.213    135.810    209.250

Every listed pin, ``VDD`` and ``VSS`` included, must be in the abstract
with the same direction, layer and shapes to the database unit (1 nm),
and the abstract may have no pin that the list lacks. A list that is
missing or has a line that can't be read fails the check.

``make test-check-handoff`` breaks copies of the views and expects each
copy to fail with its own message:

======================  ========================================  ====================================
Copy                    Change                                    Failing line
======================  ========================================  ====================================
``arc_slower``          Clock to ``res_valid`` 5% slower in       ``FAIL res_valid`` (+23.95 ps at the
                        the slow model                            latest clock to output)
``pin_moved``           ``res_valid`` 0.054 um east in the        ``FAIL pins``, ``res_valid place``
                        base abstract
``east_swapped``        ``miss_data[0]`` and ``miss_data[1]``     ``FAIL kept-edges``, east pins 515
                        swapped in the narrow abstract            and 516 out of order
``release_moved``       ``hdr_valid`` one M4 track (0.048 um)     ``FAIL release-pins``,
                        north in the base abstract and in a       ``hdr_valid place``, while
                        copy of its DEF                           ``pins`` passes
``direction_lost``      A copy of the routed base DEF whose       ``FAIL pins``, ``hdr_data[0]`` has
                        ``hdr_data[0]`` has no direction          no direction in the layout
``list_layer``          ``miss_data[0]`` on M5 in a copy of       ``FAIL release-pins``,
                        the narrow pin list                       ``miss_data[0] layer``
``list_short``          ``ins_valid`` left out of a copy of       ``FAIL release-pins``, ``ins_valid``
                        the base pin list                         is not in the list
``list_bad_line``       ``res_valid``'s layer left out of a       ``handoff check: FAIL``, the line
                        copy of the base pin list                 can't be read
``list_missing``        No pin list                               ``handoff check: FAIL``, the list
                                                                  is missing
``reference_far``       The slow SDC's ``clk`` budgets counted    ``handoff check: FAIL``, budgets
                        from the first core reset synchronizer    counted 15.63 ps from the block's
                        stage                                     reference register
``untimed_unlisted``    ``scan_en`` left out of a copy of the     ``FAIL scan_en``, not listed as
                        list of untimed ports                     untimed
``timed_listed``        ``res_valid`` added to a copy of the      ``FAIL res_valid``, timed but
                        list of untimed ports                     listed as untimed
``view_missing``        No fast timing model                      ``handoff check: FAIL``, the model
                                                                  is missing
======================  ========================================  ====================================

On the views of run 32, the nine copies that the test then had failed as
expected. On the views of release 1.1's layouts (runs 48 and 55), all twelve
fail as expected, and on run 57's views all thirteen, with
``direction_lost``, which a reader that kept the pin before's direction
would pass. The abstract and DEF
of ``release_moved`` agree with each other, as a later release's would,
so only the pin list catches that move.

Results
~~~~~~~

We ran the check on the views of run 13 (base) and run 23 (narrow). Both
abstracts match their DEFs, with 545 west, 514 north, 516 east and 116
south pins. The narrow abstract keeps all 1,175 west, north and south
pins of the base exactly, and its 516 east pins in the base's order.

=======  ======  ========  ========  ==================  ===============================
Outline  Corner  Compared  Untimed   Worst difference    ``clk`` reference, early/late
=======  ======  ========  ========  ==================  ===============================
Base     SS      1,518     171       +0.88 ps            274.4 / 316.7 ps
Base     FF      1,518     171       +0.68 ps            172.6 / 196.6 ps
Narrow   SS      1,518     171       +1.61 ps            264.7 / 305.4 ps
Narrow   FF      1,518     171       +0.96 ps            167.8 / 193.6 ps
=======  ======  ========  ========  ==================  ===============================

The reference arrivals count from the clock pin. The arrivals of the
Clocks table above also include the BUFx2 that the signed-off constraints
put on ``clk`` as its driver, 31 ps at SS and 14 ps at FF. From the pin,
run 13's mean arrival is 295.5 ps at SS and 184.6 ps at FF. The model
leaves that driver out, since the top drives ``clk`` itself, so the top
should balance its port registers to the arrivals given here.

No port is out of tolerance. Setup and hold at the inputs agree within
0.01 ps. Every worst difference is a latest clock to output time, at
most 0.2% of it (``reg_rdata[9]``, 920.2 ps in the block and 921.8 ps at
the top). The 171 ports that neither side times are ``ins_data[255:195]``,
which no register reads, 109 ``res_data`` and ``miss_data`` bits that
tie cells drive, and ``scan_en``, which is held low. They are listed,
by the interface's fields, in tests/cases/handoff_untimed_ports.txt, and
the check fails on any other untimed port, on a listed port that is
timed, and when no port is compared at all.

Three things found on the way matter to the top.

The model's delay arcs carry no derate, while its setup and hold times
already do. The top must derate the block's instance as the block was
derated (0.95 early and 1.05 late on cell delays) and must put no check
derate on it. Read without the derates, ``res_valid`` left ``clk`` after
445.3 ps at SS, where the block has 467.0 ps.

The block's output slack counts from its reference register, and
sign-off credits the clock reconvergence between that register and the
port register, which share the first levels of the tree. The top's
receiving registers share none of it, so the top reads output slack up
to 28.8 ps (base) and 34.1 ps (narrow) less than the block at SS, and
19.6 ps and 21.9 ps less at FF. The check shows output slack but does
not judge it. The smallest output hold slack at the top is 12.8 ps
(``res_data[219]``, narrow, FF), and the smallest setup slack 65.8 ps
(``hdr_ready``, base, SS).

The block bounds ``rst_n`` and ``reg_rst_n`` by one core period without
clock latency. The model can only give them a setup time against their
clock, which counts the clock arrival at the synchronizer, so the check
compares them with the block timed the same way (both agree within
0.01 ps) and prints the bound beside them. The top must bound the two
reset wires itself and must not take the model's setup times for them.

===============  ======  =================  ===========================
Port             Corner  Bound's slack,     Added by the model's setup
                         base (narrow)      time, base (narrow)
===============  ======  =================  ===========================
``rst_n``        SS      195.9 ps (186.7)   275.4 ps (246.8)
``rst_n``        FF      338.9 ps (330.4)   163.3 ps (143.0)
``reg_rst_n``    SS      668.3 ps (548.1)   3,240 ps (3,227)
``reg_rst_n``    FF      771.0 ps (667.8)   3,165 ps (3,152)
===============  ======  =================  ===========================

``reg_rst_n`` adds most because the model times it against the 4 ns
period of ``reg_clk``. No view was changed.

The view's SDC is written under the signed-off constraints, which set
drivers on the inputs, and the check times the block under the model's
constraints, which set none. With release 1.1's gated tree many
registers stand within a hundredth of a picosecond of the mean arrival,
and the two sets of constraints can then pick different reference
registers: the narrow outline's slow SDC of run 55's layout counts from
``u_miss.ring[2][211]`` where the model's constraints pick
``u_miss.port_desc[89]``. The check takes the view's register's arrivals
from the block and fails if it stands more than 1 ps, midway between early
and late, from the block's own register (here -0.00 ps); a copy of the
base SDC that counts from the first reset synchronizer stage fails it at
+15.63 ps (``make test-check-handoff``). The GDS and netlist views are
only checked for presence.

Release 1.0
-----------

Release 1.0 is commit 0bb3320. Every view below was written by run 32,
``make release`` in an empty clone of that commit, from the databases
that the same run signed off under the release bars. The base layout is
identical to run 13's, and the narrow one to run 31's.

The files are in build/flow/handoff/ and build/narrow/handoff/.

``kluang_ifc.gds``
    Written by the GDS merge of the routed DEF (``make finish``) and
    copied. Sign-off's DRC and LVS read the same file and hold it to the
    database. The copy itself is checked for presence only.

``kluang_ifc.lef``
    The router's abstract, written in the slow session. The hand-off check
    holds every signal pin to the routed DEF, the narrow abstract to the
    base's kept edges, and every pin, supply pins included, to the release
    1.0 pin list of its outline. Obstructions are not compared.

``kluang_ifc.v``
    The final netlist, with fill and taps, copied. The project's
    scan-shift and four-state reset checks ran on the same netlist.
    Sign-off's gate-level bench runs on the netlist that it reads from the
    DEF. The copy itself is checked for presence only.

``kluang_ifc_slow.spef``, ``kluang_ifc_fast.spef``
    The router's extraction with the kit's rules, one corner a session.
    The hand-off check times the routed block with it. It was not compared
    with sign-off's own extraction.

``kluang_ifc_slow.sdc``, ``kluang_ifc_fast.sdc``
    The signed-off functional constraints, written back one corner a
    session. The hand-off check's top takes its budgets from them. The
    shift mode is not handed off.

``kluang_ifc_slow.lib``, ``kluang_ifc_fast.lib``
    The router's timing model, from the model's SDC without drivers, one
    corner a session. The hand-off check compares each port's setup, hold
    and clock-to-output with the routed block within 1 ps or 1%. The two
    resets' bound is not in the model (see Checking the views).

In run 32 the hand-off check passed for both outlines at both corners.
Every one of 1,518 ports per outline and corner was within tolerance, and
171 are timed on neither side.

=======  ======  ====================================
Outline  Corner  Worst difference
=======  ======  ====================================
Base     SS      +0.88 ps (``reg_rdata[13]``, latest)
Base     FF      +0.68 ps (``scan_out[12]``, latest)
Narrow   SS      +1.60 ps (``reg_rdata[10]``, latest)
Narrow   FF      +0.85 ps (``reg_rdata[10]``, latest)
=======  ======  ====================================

The pin lists were written after the release from run 32's routed DEFs,
and the check was then run again on run 32's views with them. It passed
as above, and both abstracts matched their lists: 1,693 of 1,693 pins
with 5,041 shapes (base) and 5,039 (narrow). This match says little on
its own, because the lists come from the same layouts as the abstracts.
The lists guard the pins of later releases.

The other figures of Checking the views come from the views of runs 13
and 23. The base's are the same in run 32, and the narrow outline's
differ by a few picoseconds, since its ECO now recovers area.

Release 1.1
-----------

Release 1.1 is commit 3130b13. Its views were written by run 56, ``make
release`` in an empty clone of that commit, from the databases that the
same run signed off under the release bars; the base layout is identical
to run 48's and the narrow one to run 55's. The files and their checks
are as for release 1.0 above. In run 56 the hand-off check passed for
both outlines at both corners, every one of 1,518 ports per outline and
corner within tolerance and 171 timed on neither side, and both abstracts
matched release 1.0's pin lists (1,693 of 1,693 pins each).

=======  ======  ====================================
Outline  Corner  Worst difference
=======  ======  ====================================
Base     SS      +1.59 ps (``reg_rdata[9]``, latest)
Base     FF      +0.74 ps (``reg_rdata[11]``, latest)
Narrow   SS      +1.60 ps (``reg_rdata[1]``, latest)
Narrow   FF      +0.78 ps (``reg_rdata[2]``, latest)
=======  ======  ====================================

The narrow slow SDC counts its budgets from ``u_miss.ring[2][211]``,
-0.00 ps from the register that the model's constraints pick (Checking
the views). The gated registers put about 65 ps more clock latency into
the block than release 1.0 (mean 394 ps base and 388 ps narrow at SS,
against 328 ps and 317 ps), which the models' arcs carry.

Release 1.2
-----------

Release 1.2's views come from the ECO's layouts, release 1.1's with four
cells added in the register port (Kluang-IFC specification, Release 1.2
ECO). Run 67 built them with ``make eco-handoff`` for both outlines from
the databases that runs 64 and 65 signed off, and ran ``make
check-handoff`` and its bad-input test on them. The hand-off check passed
for both outlines at both corners, with 1,518 ports per outline and corner
within tolerance and 171 timed on neither side, and both abstracts matched
release 1.0's pin lists (1,693 of 1,693 pins each). The worst differences
are release 1.1's to the hundredth of a picosecond: +1.59 ps and +0.74 ps
in the base at SS and FF, +1.60 ps and +0.78 ps in the narrow outline.
All 13 broken copies of the bad-input test failed as expected. Release
1.2 is commit ba4f34a, and its release run (run 68) built the same views
again from an empty clone, with the same results.

The views' SDC is the functional mode's. The shift mode, in which
``scan_en`` is now timed, is not handed off; the top times ``scan_en`` to
the block's pin with the 4 ns budget of Clocks above.
