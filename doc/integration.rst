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

``make handoff`` writes the views of the routed block into
build/flow/handoff/, and ``make handoff OUTLINE=narrow`` those of the
narrow outline into build/narrow/handoff/.

=======================  ===========================  ==========================================
View                     File                         Notes
=======================  ===========================  ==========================================
Layout                   ``kluang_ifc.gds``           Merged with the cells' and macros' layouts
Abstract                 ``kluang_ifc.lef``           Pins, supply pins and obstructions
Netlist                  ``kluang_ifc.v``             The routed netlist, with scan
Parasitics               ``kluang_ifc_slow.spef``,    Extracted from the routed block
                         ``kluang_ifc_fast.spef``
Constraints              ``kluang_ifc_slow.sdc``,     The functional constraints as signed off
                         ``kluang_ifc_fast.sdc``
Timing model             ``kluang_ifc_slow.lib``,     SS 0.63 V 100 C and FF, in ps
                         ``kluang_ifc_fast.lib``
=======================  ===========================  ==========================================

Each corner's views are written in a session that loads that corner alone.
With both corners loaded, the fast model would take the slow corner's
clock-to-output times and hide hold misses at the top. In run 13 the models
give ``res_valid`` 426 ps after ``clk`` at SS and 260 ps at FF. The timing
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
Standard cells and taps    12,241 um2         12,457 um2
Utilization of free area   46.5%              56.0%
Run                        13                 23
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
to the M8 straps from M9. The block was signed off with each
rail fed over its M8 straps, at 108.6 mW (run 13, including 52.5 mW that
the specification adds for the macros). It dropped 1.88% of VDD and 1.27%
on VSS under the 2% limit. The narrow outline (run 23) dropped 1.51% on VDD and 1.25% on VSS
at 109.0 mW.
The chip grid's drop to the block's M8 straps adds to this, so the top's
share of the 2% on VDD is 0.12% over the base outline, unless the block's
limit is lowered and the block is closed again.

Clocks
------

=============  ============  ====================  ====================
Clock          Period        Mean arrival, SS      Mean arrival, FF
=============  ============  ====================  ====================
``clk``        941 ps        328 ps                201 ps
``reg_clk``    4 ns          246 ps                152 ps
=============  ============  ====================  ====================

The arrivals are those of run 13 from the clock pin to the registers. Port
budgets count from the mean arrival, so the top must clock the header
source, the ingress pipeline and the slow path so that their port
registers see the same edge, within the skew that the budgets of the
Kluang-IFC specification, Timing budgets, leave. ``reg_clk`` is
asynchronous to ``clk``. In the ``shift`` mode both clocks run at 10 ns
with ``scan_en`` high.

Resets and test
---------------

``rst_n`` and ``reg_rst_n`` are asynchronous, independent and low for at
least 4 cycles of their own clock. The ingress pipeline resets its credit
state with ``rst_n``, as the Kluang-IFC interface, Result output, says.
During scan shift both resets are held high.

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 hold the ``clk`` registers (960 or 961 each) and chain 15 the 555
``reg_clk`` registers. The chains are stitched by placement, so their
order and polarity differ between the outlines and between layouts.
``make scan-sim`` traces them from the routed netlist and prints each
chain's length and whether it inverts.
