Register clock gating: runs 35 to 49
====================================

Release 1.1 puts register banks behind clock gates that synthesis makes
from the frozen RTL's load enables. These runs found the gate cell, the
bank size, the clock tree and the floorplan changes that the gated
netlist needed. Runs 35 to 40 went to the clock-tree stage of the base
outline and are judged on that stage's reports at SS (placement
parasitics, the sign-off constraints). Later runs went to GDS.

The gate cell and the bank size
-------------------------------

The first trial (run 35) used the RTL's own macro gate, ICGx1_ASAP7_75t_R,
with synthesis' default bank size. Synthesis made 748 gates of about 16
bits. The weak gate drove its 16 registers in 100 to 180 ps, the tree
builder balanced every register to the slowest of these subtrees, and the
mean latency rose from release 1.0's 340 ps to 434 ps. That latency
comes straight off the budget of ``rst_n``, whose input delay counts from
the mean arrival while its 941 ps bound ignores latency, and the path
missed by 73 ps. The LVT gate of twice the drive (run 36) brought most
subtrees to 20 to 40 ps, but with 748 gates the builder still ended at
438 ps, because it put a leaf buffer in front of nearly every gate.

Up to 64 bits a gate (run 38) gave 209 gates, a tree of 13 levels with
389 to 410 ps of latency, and -1.5 ps at the clock-tree stage. We kept
that: the gates' own subtrees are gated, so fewer gates also means less
of the tree runs on every edge.

Two ways of building the tree were tried against it and dropped:

- Marking the gates as leaves of the tree (run 37), so that each gate
  stands in for a leaf buffer. The builder then drove banks spread over
  the die straight from the gates, with 683 ps slews and 216 ps of skew.
- Building each gate's subtree first and the tree above it second (run
  39), as the plan describes. The second call balanced to the first
  call's deepest subtree and built 18 levels, with 524 ps of mean latency
  and -127 ps of setup.

So one call of the tree builder builds the subtrees with the tree above
them. The builder counts the delay behind each gate as the insertion
delay of the gate's clock pin and balances the registers behind gates
with the free-running ones (DR-16). The clock-tree stage writes each
subtree's delay at SS and FF, and every stage report gives latency and
skew separately for gated and free-running registers. Moving each gate to
the middle of its bank before the tree (run 40) cost 45 ps of latency and
63 ps of setup, so the placer's gate positions stay.

============================  =====  ==========  ======  ========  =======
Run, change                   Gates  Mean, SS    Levels  WNS (ps)  TNS (ps)
============================  =====  ==========  ======  ========  =======
35, ICGx1 (RVT), 16 bits      748    434 ps      13      -73.2     -1,854
36, ICGx2 (LVT), 16 bits      748    438 ps      n/r     -28.5     -196
37, 36 with gates as leaves   748    499 ps      12      -94.0     -2,624
38, ICGx2, up to 64 bits      209    412 ps      13      -1.5      -1.5
39, 38 built in two steps     209    524 ps      18      -126.6    -6,112
40, 38 with gates moved       209    458 ps      13      -64.4     -1,681
============================  =====  ==========  ======  ========  =======

The scan_en paths
-----------------

The layout constraints leave ``scan_en`` free so that hold repair covers
shift paths. With 763 gates, ``scan_en`` then reached their test enables
as clock-gating checks at 941 ps against each gate's early clock, and
repair spent its effort on them (-160 ps on ``clockgate$_513/SE`` in run
35). Both sign-off modes hold ``scan_en`` constant, so these pins never
switch in a timed mode. The layout constraints now leave setup from
``scan_en`` to the gates' test enables unrepaired, and keep their hold.

Run 41: the first gated layout
------------------------------

Run 38's netlist went to GDS in 5 minutes 19 seconds with setup +20.8 ps
at SS and hold +9.9 ps at FF in the flow's own reports, and routed clean
in the first call. The sign-off command's slack, electrical and power
checks passed on it (36 of 36 slack items), and its rtl, equiv,
structure, crossings and gatesim checks passed too (24 of 24 gate-level
runs). The workload's power was 94.8 mW, summed from the power check's
instance table (42.3 mW of cells and the 52.5 mW that sign-off adds for
the macros): 11.6 mW in the registers, 0.5 mW in the gates, 7.6 mW in the
clock buffers, 13.2 mW in the macros and 9.5 mW in the rest. The clocks
check did not finish within 45 minutes of the partial run and was
stopped. The equivalence of its placed netlist with the frozen RTL passed
in 97 s, the scan shift simulation passed through all 16 chains, and the
four-state reset check passed on the RTL and the routed netlist. The
narrow outline built from it met setup by +8.6 ps and hold by +8.5 ps in
its flow reports.

``make test-equiv`` ran the same proof on a copy of this placed netlist
with the enable of the gate in front of ``u_regport.rdata_core[0]`` tied
low. The proof named 16,626 points that differ but found no trace in its
budget, and ended with no answer (exit 2) after 544 s. So the check fails
on the cut enable, as it must, but without a counterexample.

Runs 42 to 47: the reset input and the floorplan
------------------------------------------------

With the timing lists of release 1.0 (DR-17) and the new M5 pair, the
first record run (run 42) read -97 ps at global routing on ``rst_n``.
Its first synchronizer stage stood 160 um from the pin, at (83.8, 94.2)
um, where the placer had put it for its loads. At release 1.0's latency
that distance fitted in the budget. At about 400 ps it does not, because
the budget left for the wire is the period less the 40% input delay, the
setup time and the latency.

Looking for why the port register had left the south edge, we found that
the port strips of release 1.0 held nothing. The floorplan collected the
port registers into their regions and then swapped every flop for its scan
twin, which is a new instance, so every region was empty. Release 1.0's
port registers were placed at their pins by timing alone (the west
capture registers at a median of 3.1 um from the edge, up to 49.9 um).
With the swap first, strips on all four edges left 3,239 violations
after three router calls (run 43), and the south strip alone 13,310, all
around the south pins (run 46). The global router's first passes had
left 3,323 and 3,600 tracks of overflow there, against 397 in run 47. The port registers are therefore left to the placer as in release
1.0, and only the first stages of the two reset synchronizers are held to
a region within 5 um of their pins (runs 44 and 45 tried this beside the
south strip). Run 47 routed clean in one call.

The same runs showed that the base outline's pins came from pin
placement on the netlist, so the gated netlist had moved them, and the
new M5 pair found no room in channel C in run 44. The base floorplan now
places every signal pin from release 1.0's pin list, shape for shape.

Runs 47 and 48: the base outline
--------------------------------

Run 47 is the base layout of the final netlist: 208 gates for 11,639
bits, with the 96 free-running names (86 from release 1.0's timing
lists of both outlines). From its flow reports:

=========================================  ============  ============
Figure                                     SS            FF
=========================================  ============  ============
Setup slack                                +7.0 ps       +154.2 ps
Hold slack                                 +22.6 ps      +8.6 ps
``clk`` registers behind gates, mean       394.6 ps      241.2 ps
``clk`` free-running registers, mean       391.3 ps      241.5 ps
``clk`` registers, first to last           372 to 418    229 to 258
Gate subtrees, mean (range at SS)          78.8 ps       45.3 ps
                                           (28.6 to
                                           188.7)
=========================================  ============  ============

The tree has 13 levels and 1,367 buffers on ``clk`` (release 1.0: 9
levels and 755), with 52 mm of wire against 20 mm.

Run 48 is ``make signoff SIGNOFF_FLAGS=--record`` on that layout, at
commit e96fc38. It ended SIGNOFF PASS with 28 checks and the power goal
in, wrote the base outline's rows of runs/signoff.csv, and the project's
own checks passed 9 of 9 (floorplan rules placed and routed, scan shift
through all 16 chains, the four-state reset check, the SLVT share, each
with its bad input). It took 66.5 minutes.

::

    PASS  equiv        6 of 6 items passed, 516 s
    PASS  slack        36 of 36 items passed, 1066 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  routing      5 of 5 items passed, 1247 s
    PASS  ir           2 of 2 items passed, 1467 s
    PASS  gatesim      24 of 24 items passed, 1721 s
    PASS  drc          3 of 3 items passed, 2127 s
    PASS  clocks       16 of 16 items passed, 3802 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kluang_ifc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ============  ============
Figure (sign-off, base outline)            Run 32 (1.0)  Run 48 (1.1)
=========================================  ============  ============
Workload power                             108.6 mW      94.5 mW
Registers                                  21.5 mW       11.7 mW
Clock tree and gates                       9.3 mW        7.8 mW
Other logic                                12.1 mW       9.3 mW
Macros, with the figure sign-off adds      65.7 mW       65.7 mW
Setup slack, SS                            +1.1 ps       +4.0 ps
Hold slack, FF                             +8.8 ps       +8.8 ps
Clock latency (mean at SS)                 328 ps        394 ps
Clock skew                                 56.6 ps       46.3 ps
Port skew                                  33.9 ps       22.7 ps
Static IR drop, worst rail                 1.88% VDD     1.54% VDD
Utilization, routed (floorplan check)      46.5%         45.2%
Cells after synthesis                      61,716        44,960
Latency, first beat to result              14 cycles     14 cycles
Header rate                                500 / 1,000   500 / 1,000
=========================================  ============  ============

The power fell by 14.1 mW, against the estimate's 14.7 mW before the
tree above the gates and the removed multiplexers are counted, and meets
the 101.0 mW goal with 6.5 mW to spare. The worst drop moved to the
west end of the east band, at (281.9, 149.8) um, where the base outline
has no extra pair.

.. image:: images/base_routed_run47.png

.. image:: images/ir_drop_base_run48.png

Every one of the 223 enables (208 register gates and the 15 macro gates)
is timed as a clock-gating check in sign-off's functional timing at SS
and FF. ``make enable-paths`` read them on the base sign-off of the
release run, run 57, whose layout is run 47's DEF:

::

    SS setup: 223 enables, worst +88.1 ps, 0 below 0
           +88.1  clockgate$_34/ENA        from u_flow_table.u_hit_select.way_q[1]$_DFF_P_/QN
    FF hold: 223 enables, worst +58.3 ps, 0 below 0
           +58.3  clockgate$_14/ENA        from u_marker.access_wait$_DFF_P_/QN
    enable paths: PASS, every enable timed at both corners

The worst enable has 84 ps more setup slack than the worst path of the
layout (+4.0 ps). The run record Release 1.1 gives the five worst of each
check in both outlines.

Run 49: the narrow outline
--------------------------

Run 49 built the narrow outline of the same netlist, with its pins
copied from run 47's DEF (release 1.0's west, north and south pins, and
the east pins in release 1.0's order). It did not close. The global
router found 22% of the die asking for more than detailed routing can
fill, up to 149% at (156.2, 65.0) um, the south end of channel B. The
route stage left 3,645 violations after three calls, and the ECO stage's
routing, recovery and skew calls took them down to 110. Its flow reports
read setup -22.7 ps at SS (TNS -2,509 ps) and hold -9.4 ps at SS and
+9.1 ps at FF. The same netlist routed clean in the base outline, and an
earlier gated netlist (run 41's), whose pins came from pin placement,
routed clean in the narrow one. The clock tree of the gated netlist has
52 to 54 mm of wire against 20 mm in release 1.0, and its upper levels
carry the double-spacing rule, so the narrow outline's channels have less
room for signals than before. The narrow tree also has 2,182 buffers on
``clk`` against the base's 1,367. That was the first lead for the next
runs; the run record Release 1.1's narrow outline follows them.

What was not checked
--------------------

The trial runs 35 to 40 were judged at the clock-tree stage only. The
cut-enable proof of this series was run on run 41's netlist and ended
without an answer (exit 2). Run again at commit 344c3d6 on the final
netlist's base placement (``make test-equiv``, gate clockgate$_13 of
``u_regport.rdata_core[0]`` with its enable tied low), it ended
NOT-EQUIVALENT (exit 1) in 2 minutes 12 seconds, so the check fails on
this bad input. The narrow outline's sign-off, its record and the release
run from an empty clone were not run in this series.
