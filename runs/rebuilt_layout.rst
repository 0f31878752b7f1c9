Rebuilt layout: the frozen RTL in its outline
==============================================

Runs 8 to 12 took the layout from the first full pass (run 7) to the RTL
proposed for freeze (commit 046c504) in the outline sized from run 7's
routed area. Runs 9 and 12 are clean builds: ``make signoff`` in a fresh
clone, from synthesis through the ECO stage to GDS, then the complete
sign-off run and the project's own checks. Run 13 repeated run 12 as one
build from an empty clone at a single commit. Figures that touch the SRAMs rest on their
typical-only views with a 10% derate and are estimates.

.. image:: images/rebuilt_layout_routed.png

What the runs decided
---------------------

Run 8 was a trial on the netlist of run 7's RTL with the new layout
scripts, to test the fixes for run 7's layout faults before the RTL
landed. Signals start at M2, because router wires on M1 had joined cell
pins beside their V0 cuts (V0.M1.AUX.3). North and south pins keep clear of
the via stacks under the M5 strap pairs, which had shorted eight of them to
VSS. Without M1 the global router still reported no overflow, and fewer of
the die's gcells asked for more than detailed routing can fill (26.7%,
against 31% in run 7). The first router call stopped at 238 violations, all
over the west edge of way 5's south macro, and a second call from the same
wires reached none, so the routing stage now calls the router until no
violation is left (three calls at most). The sign-off command's routing,
LVS and DRC checks then passed on run 8's GDS apart from pending rows that
no longer matched anything. Run 8's timing was not usable: with scan_en free
in the layout constraints, that RTL's asynchronous clears gave recovery
paths from scan_en that missed by 950 ps.

Run 9 is the clean build of the new RTL. Placement missed by 68 ps on the
key compare into hit selection, before the clock tree. After global
routing the worst path was a way's read word through SEC-DED correction
(-61 ps in the stage's own session, both corners loaded). Three router
calls left 63 violations. Every one lay where way 5's read buses leave its
pins for logic that placement had put in the east band, so the buses cross
the macro on M6. The extracted routes missed setup by 23.5 ps at SS
(TNS -208 ps). The new ECO stage repairs on the extracted routes (167 cells
resized, 211 hold buffers), takes the wires off the 850 nets that changed
and routes them again. Its router calls went from 60 violations to none,
and setup at SS came to -9.6 ps (TNS -28.5 ps) on three endpoints: check
bit 247 of the re-encoded write words, behind three full-adder cells that
synthesis used as three-input XORs.

Run 9's sign-off run was stopped after 26 checks. The bench broke two of
the command's rules (16 runs where twelve are allowed, and the aging window
test reaching inside the design), so the mutant, gate-level and activity
runs could not build it, and 14 reserved bits of the miss descriptor were
listed as constant outputs although registers now drive them. Of the layout
checks, DRC, LVS, routing, electrical, crossings, grid and placement
passed, hold passed in both modes at both corners, and setup missed at SS
by 2.9 ps on the same three check-bit endpoints (TNS -7.8 ps).

Run 10 tried a 16 um east channel for the read logic of ways 4 and 5. The
field grew by 6 um and the core became wider and lower. Global routing
then missed by 90 ps (TNS -93 ns) with the hot spot moved to the south
band, so the channel stayed at 10 um.

Run 11 tried the ECO's repair with a repair price of 20 in the router's
own settings (tools/) on run 9's routed database. It reached -2.1 ps for 0.3% more area, but it
changed 8,090 nets, and three router calls left 41 of 78 violations where
way 5's buses cross; with a 15 ps margin five calls still left 67. A
second repair round on run 9's ECO database changed 471 nets and routed
clean, but the worst path came out at -24.6 ps once its nets were routed
again. The last misses of run 9 sit on registers that launch into the
macros and the insert engine with 300 ps and more to spare, so the ECO
stage now gives each register that still misses one more clock buffer
when every path it launches has at least 100 ps in hand. On run 9's
database that delayed three clocks, rerouted 70 nets in one call and
brought setup at SS to +4.1 ps.

Run 12 is the clean build of commit c523b40 with that stage. Everything up
to the routed database is identical to run 9, since the stages' inputs did
not change.

Results by stage
----------------

=====================  =========  =========  =========  ========  ===========
Stage (run 9)          Setup SS   TNS SS     Hold SS    Hold FF   Violations
=====================  =========  =========  =========  ========  ===========
Placement              -68.2      -5,917.8   n/r        n/r       n/a
Global route *         -61.1      -6,808.6   +7.1       +7.1      0 overflow
Detailed route         -23.5      -208.2     +21.7      n/r       63
ECO, run 9             -9.6       -28.5      +28.3      +9.1      0
ECO with skew, run 12  +4.1       0          +28.6      +9.1      0
=====================  =========  =========  =========  ========  ===========

Times are in ps. The global-route figures (*) come from the stage's own
repair session with both corners loaded. The other figures come from the
layout's reports, one corner a session, with the functional constraints.

At SS the worst setup paths of run 12 run from hit selection into check
bit 247 of aging's write word (+4.1 ps), from the key compare register into
hit selection (+5.0 ps) and into the write-back word (+6.7 ps). At FF the
worst hold paths are inside the header capture's scan chain (+9.1 ps), from
the parser into the context buffer (+9.9 ps) and between the insert
engine's kept words (+10.0 ps). The clock tree puts the ``clk`` registers
between 304.6 and 361.9 ps at SS (mean 326.6) and the macros 43.9 ps ahead
of that mean.

Sign-off verdict
----------------

The clone that built run 9 started empty at commit b48f410 and built
synthesis through detailed routing there (about 30 minutes on eight
threads). It was then moved forward to c523b40, whose changes touch only
the ECO stage, the bench and the sign-off configuration, and
``make signoff SIGNOFF_FLAGS=--record`` kept those stages, since their
inputs were unchanged, and ran the ECO (about 25 minutes), finishing, the
sign-off command (93 minutes, most of it in the timing audit) and the
project's own checks.
The command ended SIGNOFF PASS, and all nine own checks passed. Its lines,
shortened:

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 30 pin shapes on M8; VSS over its 30 pin shapes on M8
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: 83693 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    figures: synth_cells=61716 cell_area_um2=11992 power_mw=108.64
             setup_slack_ns=0.001098 hold_slack_ns=0.008768
    SIGNOFF PASS kluang_ifc: 27 passed; not applicable: lock, frozen,
             antenna, rebuilt, levels, faults, record

    PASS check-floorplan, check-floorplan-routed, test-floorplan-check,
         scan-sim, test-scan-sim, reset-x, test-reset-x, check-vt,
         test-check-vt
    9 passed, 0 failed

The lock check had nothing to compare in the clone, which lies outside the
project's usual place; CI compares the locked limits in the project itself
and passed on the same commit. The record check wrote runs/signoff.csv,
which the next run compares against. Other figures of the run: IR drop
1.88% on VDD (13.1 mV) and 1.27% on VSS at 108.6 mW, clock skew 56.6 ps,
mean clock latency 328 ps, port skew 33.9 ps, 80,040 placed cells (no SLVT,
15 RVT clock gates), 46.5% routed utilization (12,241 um2 of cells and
taps on 26,329 um2 free), mutants 29 of 30 and 17 of 20, coverage 99.4% of
lines and 99.2% of branches.

Run 13, one build from an empty clone
-------------------------------------

Run 12's early stages had been built at an earlier commit of the same
inputs. Run 13 cloned commit d01b68d into an empty folder beside the
project, so that the lock check could reach the locked files too, and ran
``make signoff SIGNOFF_FLAGS=--record`` once: synthesis to GDS in 12
minutes on eight threads, the sign-off command in 57 minutes and the own
checks in 2, 4,176 s in all. Every figure that the command records came out
equal to run 12's, so runs/signoff.csv did not change, and the layout is
the same. The command's lines, shortened:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  bench        16 of 16 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  slack        36 of 36 items passed, 825 s
    PASS  ir           2 of 2 items passed, 1508 s
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kluang_ifc: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

    9 passed, 0 failed        (own checks)
    exit 0 after 4176 s       (make signoff)

``make handoff`` then wrote the views of run 13's database, one corner a
session. The Liberty models give ``res_valid`` 426 ps from ``clk`` at SS
and 260 ps at FF, and ``reg_ack`` 480 ps and 290 ps from ``reg_clk``, so
the fast view keeps its own clock-to-output times. No top has read the
views yet.

Run 26, under the outline goals
-------------------------------

Once the outline was fixed in the floorplan (commit fa7ec5c) and the
locked limits gained the die-area goal, ``make signoff
SIGNOFF_FLAGS=--record`` ran in an empty clone of commit b933876. The
floorplan printed the utilization that the netlist gives in the fixed
outline, and the placed and routed DEFs were identical to run 13's, so
were all figures. The run took 4,538 s with other jobs on the machine.

::

    floorplan: base core 314.010 x 209.250 um, free 26329 um2 beside 39378 um2 of macros with halos; ...
    floorplan: scan netlist 10233 um2 (netlist 9143, scan 1091), 38.9% of the free area; with a growth of 1.18, 12075 um2 or 45.9%, against 46%
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1017 s
    PASS  ir           2 of 2 items passed, 1305 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kluang_ifc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    9 passed, 0 failed

The goals item reads ``die_area_um2 65707 (at most 65707)``. The rows that
``--record`` wrote equal run 12's, so runs/signoff.csv did not change.

What is thin or unchecked
-------------------------

- Setup holds by 1.1 ps and hold by 8.8 ps at sign-off. The layout's own
  extraction reads setup 3 ps better than sign-off's in run 12 and 6.7 ps
  worse in run 9, so its figures do not bound sign-off's.
- The VDD drop (1.88% against 2%) peaks on the west side of channel C,
  at (239.166, 105.03) um in the north macro row, where a second-level
  clock-tree buffer and a leaf buffer stand at the west end of a row
  whose rails reach their only M5 pair 5 um to the east (see Static IR
  drop of both outlines). This item first placed the peak at the middle
  of the east channel between the two macro rows, which the drop report
  does not bear out, and was corrected. Run 7 read 1.0%. The narrow
  outline will add current to that grid.
- The routing stage leaves violations over way 5 that the ECO's router
  calls finish (63 in run 9). Way 5's read buses cross the macro on M6 to
  logic that placement puts in the east band. The narrow outline takes
  20 um of that band away.
- The DRC deck ran on 135 of the die's 672 windows, as the command
  chooses.
- The narrow outline is recorded in runs/narrow_outline.rst.
