Release 1.1's narrow outline: runs 50 to 55
===========================================

Run 49 left the narrow outline of release 1.1's netlist with 110 router
violations at the south end of channel B after its ECO stage, and with
setup -22.7 ps at SS in its flow reports (run record Register clock
gating). Runs 50 to 53 looked for the cause on run 49's placement, judged
each idea at global route, and took only the one that met the clock there
on to detailed routing. Run 54 is the narrow outline built from the
committed files and its sign-off with ``--record``, which failed one
check and was stopped; run 55 is the sign-off of the repaired layout.

What run 49's reports showed
----------------------------

- The global router's first routes had 5,244 tracks over 115% of what
  detailed routing can fill. After the repair on the global routes they
  had 43,462 (release 1.0's narrow outline: 14,181), up to 149% at
  (156.2, 65.0) um. That repair resized 21,772 cells, took out 4,032
  buffers and put in 9,022, and its hold steps added 5,130 hold buffers.
- The cells of the gated netlist are fewer (44,960 after synthesis
  against 61,716), and at the placement density of 0.60 they no longer
  fill the outline: the south-west corner below the marking macros and
  the east band held 2,289 and 2,903 cells after the clock tree, against
  7,608 and 7,742 in release 1.0's narrow outline (counted from the
  clock-tree stage's DEFs). The rest sits denser around the channels.
- The clock tree behind the gates carries most of its wire: 41.5 mm of
  the 51.7 mm of clock-net half-perimeter, with 1,754 of the 2,182
  buffers, for 208 banks whose registers span 44 x 50 um on average (68
  of them over 100 um of half-perimeter). Its upper levels took the
  tree builder's default double-spacing rule.
- The worst setup paths ran from the header inputs to the west capture
  registers, and the worst hold misses (-9.4 ps at SS) from the result
  registers to ``res_data``. The port budgets count from the register
  nearest the mean clock arrival, and the flow's constraints picked that
  register before the wires were extracted.

Runs 50 to 53
-------------

All four started from run 49's placement (its floorplan, global
placement and placement databases), each on seven cores.

==============================================  ===========  ==========  =========  =========
Run, change                                     Tracks over  Setup at    Route      ECO
                                                115%, after  global
                                                repair       route, SS
==============================================  ===========  ==========  =========  =========
49, as built                                    43,462       -5.8 ps     3,645      110 left
50, the tree builder may copy clock gates       43,462       -5.8 ps     not run    not run
51, no spacing rule on the clock tree           21,938       +23.1 ps    0          stopped
52, run 51 and placement density 0.50           5,113        -85.6 ps    not run    not run
53, run 51's routes, ECO reads the constraints  (run 51)     (run 51)    (run 51)   0, 0
    again after extraction, no area recovery
==============================================  ===========  ==========  =========  =========

- Run 50 gave the tree builder leave to copy clock gates
  (``-clone_clock_gates`` in the router's own settings). It copied none:
  its tree and global routes were the same as run 49's, so it was
  dropped.
- Run 51 built the clock tree with no non-default rule
  (``-apply_ndr none``). The tree was the same (2,182 buffers on ``clk``,
  latency 385.8 to 399.4 ps before repair, 54.2 mm of wire), but half as
  many tracks were crowded after the repair on the global routes, which
  now resized 10,027 cells, added no buffers for setup and 3,570 for
  hold. Global routing
  met the clock by 23.1 ps, and detailed routing ended with no violation
  in its first call. The ECO stage of the time then resized 5,869 cells
  in its area recovery (the narrow outline's pass from release 1.0),
  added 3,492 hold buffers behind it and routed 19,352 changed nets
  again; after four rounds of the router's first call 4,240 violations
  were left, and the stage was stopped.
- Run 52 added a placement density of 0.50 to run 51, so that the cells
  would fill the outline as release 1.0's did. Crowding fell to 5,113
  tracks, but setup at global route fell to -85.6 ps, so it was dropped.
- The one-corner reports of run 51's routes, with the constraints read
  again on the extracted wires, read setup +12.9 ps and hold +7.7 ps at
  SS and hold +4.0 ps at FF. Read before extraction, as the reports of
  the time did, the fast corner's reference register for the port
  budgets stood 33 ps after the mean arrival and hold on ``res_data``
  read -13.4 ps. Run 53 ran a new ECO stage on run 51's routes: it reads
  the constraints again after extraction in the narrow outline, and has
  no area recovery and no second repair. It found no setup miss, added
  3,496 hold buffers at the 5 ps margin, routed 7,703 nets again with no
  violation in one call, and after the skew step (no register delayed,
  746 hold buffers, 1,960 nets, no violation) read +14.0 ps of setup and
  +9.2 ps of hold in its two-corner session.

Commit 344c3d6 took runs 51 and 53 into the flow: the clock tree's rule
is a setting by outline (none in the narrow outline, half in the base,
which is the tree builder's default), the ECO change is narrow-only, and
the stage reports read the constraints again on the wires. The base
layout built with it is the same as run 48's (its routed DEF has the same
SHA-256, 77d1fd0c...).

Run 54: the narrow outline from the committed files
---------------------------------------------------

``make signoff OUTLINE=narrow SIGNOFF_FLAGS=--record`` at commit eb87ed8
built the narrow outline again from synthesis (13 minutes to GDS on
eight cores) with the same results as runs 51 and 53: no router
violation after the route stage or either ECO call, and setup +13.9 ps
at SS and hold +27.2 ps at SS and +9.2 ps at FF in the one-corner flow
reports. Those reports also listed three pins over the 320 ps slew limit
at SS (351 ps at worst), which was not looked at before sign-off
started. The sign-off command failed its electrical check on one of
them::

    FAIL  electrical   11 of 13 items passed, 793 s
            fail slew/func/SS: 1 pins over; worst u_flow_table.g_way[3].u_way.entry[148]$_DFFE_PP_/SI 0.3322 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_flow_table.g_way[3].u_way.entry[148]$_DFFE_PP_/SI 0.3322 ns (at most 0.32)

The scan input is driven by a repair inverter (INVx3) 95 um away, at
(117, 0) against (212, 0) um, through 39.6 fF of routed wire; global
routing had not shown the miss. Before the run was stopped, 21 checks
had passed, among them slack (36 of 36), equiv, lvs, routing, gatesim
(24 of 24) and power (4 of 4; its instance table sums to 94.5 mW with the figure that
sign-off adds for the macros). The ir,
drc and clocks checks had not ended.

Commit 5bb68ea adds a slew repair on the extracted wires to the narrow
outline's ECO stage (``repair_design`` before the setup repair). On run
54's routes it resized 4 cells and added 3 buffers, routed the 7,714
changed nets clean in one call and the 1,924 of the skew step likewise,
and left no slew or capacitance miss in the one-corner reports, with
setup +25.2 ps at SS and hold +27.2 ps at SS and +9.2 ps at FF.

Run 55: the narrow outline's sign-off
-------------------------------------

``make signoff OUTLINE=narrow SIGNOFF_FLAGS=--record`` at commit 5bb68ea
(with tb/pending emptied in the working tree, as committed after it in
2b95301) rebuilt the base layout (its routed DEF again the same as run
48's) and the narrow one from the route stage's inputs, and ran the
sign-off command and the project's own checks. It took 81.5 minutes. The
command ended SIGNOFF PASS with 28 checks and the power goal in, and
wrote the narrow outline's rows of runs/signoff.csv; the own checks passed
9 of 9 (floorplan rules placed and routed, with utilization 54.2%, scan
shift through all 16 chains, the four-state reset check, the SLVT share,
each with its bad input).

::

    PASS  equiv        6 of 6 items passed, 213 s
    PASS  power        4 of 4 items passed, 969 s
    PASS  electrical   13 of 13 items passed, 975 s
    PASS  slack        36 of 36 items passed, 982 s
    PASS  ir           2 of 2 items passed, 1245 s
    PASS  routing      5 of 5 items passed, 1516 s
    PASS  gatesim      24 of 24 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 2008 s
    PASS  clocks       16 of 16 items passed, 4337 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kluang_ifc_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed layout and its drop map (``make ir-map OUTLINE=narrow``):

.. image:: images/narrow_routed_run55.png

.. image:: images/ir_drop_narrow_run55.png

=========================================  ============  ============
Figure (sign-off, narrow outline)          Run 32 (1.0)  Run 55 (1.1)
=========================================  ============  ============
Workload power                             108.8 mW      94.5 mW
Registers                                  21.6 mW       11.5 mW
Clock tree and gates                       9.5 mW        8.3 mW
Other logic                                12.0 mW       9.0 mW
Macros, with the figure sign-off adds      65.7 mW       65.7 mW
Setup slack, SS                            +6.6 ps       +31.4 ps
Hold slack, FF                             +9.6 ps       +9.0 ps
Clock latency (mean at SS)                 317 ps        388 ps
Clock skew                                 39.8 ps       57.9 ps
Port skew                                  18.6 ps       22.7 ps
Static IR drop, worst rail                 1.51% VDD     1.05% VDD
Utilization, routed (floorplan check)      54.9%         54.2%
Cells placed                               81,352        77,942
Latency, first beat to result              14 cycles     14 cycles
Header rate                                500 / 1,000   500 / 1,000
=========================================  ============  ============

The power parts are summed from the power check's instance table by cell
kind (macros, registers, clock gates and tree buffers, the rest); release
1.0's from run 32's table in the same way. The other figures are the
sign-off reports' own. The narrow outline's clock tree draws 0.4 mW more than the base's (8.3 mW
against 7.8 mW), with 2,182 buffers on ``clk`` against 1,367, and the
workload's power is the base's to within 0.1 mW. The worst drop stands at
(246.1, 127.7) um in channel C, 1.05% on both rails.

What was not checked
--------------------

Runs 50 to 52 were judged at global route only, and the flow reports of
run 51 were read before its ECO was replaced. The density of 0.50 was
tried with one setting only. The base outline's ECO still reads the port
budgets before extraction and has no slew repair on the extracted wires;
it signed off in run 48 as it stands, and its layout was kept unchanged.
Run 54's ir, drc and clocks checks were not run to their end.
