Placement after the protocol and testbench fixes
================================================

``make place`` at commit b0b15ff, which holds the model-checking fixes of
the flow table, ECC injection for both command ports and the counting of
every aging invalidation. Timing at SS with 5% OCV on cells and nets, 10% on
the macros and 30 ps of setup uncertainty, ideal clocks.

========================  =========  =========
Figure                    Run 4      Run 5
========================  =========  =========
Setup WNS (ps)            +29.0      +59.1
Setup TNS (ps)            0          0
Hold WNS, ideal (ps)      +4.9       +77.2
Utilization, free area    45.8%      45.9%
Cells placed              n/r        72,215
========================  =========  =========

The gain in setup comes from the arbiter change (the slot B owner chosen a
cycle ahead) and the balanced hash. Hold with ideal clocks says little, and
the run did not repair it. The same commit passed ``make ci``: the bench (11
runs), mutants (28 of 30 and 18 of 20), the flow through global placement
with no unconstrained endpoint, no unmatched constraint, legal macros and
connected supplies, equivalence of the placed netlist with the RTL, the
early sign-off run on the placed DEF (SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing), and the floorplan check
(utilization 45.9%, 11,158 um2 of cells on 24,326 um2 free).

Placement already uses the allowance that the floorplan made for the clock
tree and repair (11,134 um2 for the finished design), so the outline must
be re-sized from the routed cell area at RTL freeze.

Not run: clock trees, routing, the shift mode's timing, the FF corner, and
the whole sign-off run.
