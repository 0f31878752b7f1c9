Narrow outline: the base less its east strip
============================================

The narrow outline is the base outline of run 13 with the proposed 19.5 um
strip taken off the east edge. Runs 14 to 22 built it in trials, run 17
was its first clean build and sign-off, and run 23 the one that decided.
Figures that touch the SRAMs rest on their typical-only views with a 10%
derate and are estimates. The picture is run 23's routed layout, drawn by
flow/final_picture.tcl and reduced in size.

.. image:: images/narrow_outline_routed.png

The floorplan
-------------

``OUTLINE=narrow`` builds into build/narrow from the base layout's DEF,
which make builds first. The floorplan computes the base outline, then
cuts the strip on whole sites, 19.494 um, which leaves a core of 294.516 um
by 209.25 um. That edge stands clear of the M5 strap pairs. The 1,175
west, north and south pins are copied exactly from the base DEF. Macros,
halos, the other bands and the straps stay where the base has them, so the
east band shrinks from 32.3 um to 12.8 um and the free area from 26,329
um2 to 22,250 um2. The floorplan check's kept-edges rule compares every
pin with the base DEF.

What the runs decided
---------------------

Run 14 took the narrow floorplan through every stage with the base's
settings and the base's east pins, moved west with the edge. It routed at
54.8% utilization, but setup missed at every stage: -84.4 ps after global
routing, -48.2 ps after detailed routing and -37.9 ps after the ECO (TNS
-1,384 ps). Of the 123 endpoints that still missed, 116 ran from the key
compare register into hit selection, for example:

::

    compare_key[153]  (133, 195)  north band, 353 ps clock arrival
    ... key broadcast down channel B                          +227 ps
    ... key compare and match, south band (75 to 100, 3)      +174 ps
    ... way select, fanout 30                                 +200 ps
    OA222x2 (101, 8) -> BUFx3 (163, 8) -> OA211x2 (228, 8)    +228 ps
    hit_select.entry_q[47]  (229, 9)                 slack  -37.9 ps

The last three cells drive 128 um of wire along the south band with 60 ps
to 90 ps edges. The router's repair left them at these sizes, and said why:
at its default price, 1% of the period was worth 1.5% of cell area, further
steps gained less than they cost, and the ends within reach were left as
they were.

Run 15 tried two ways to pay more for speed, from one global placement.
A price of 10 with the ends within reach closed (trial A) met setup after
detailed routing, +18.0 ps at SS and +9.2 ps hold at FF after the ECO, at
55.3% utilization. The router's high effort alone (trial B) reached +3.9
ps at 54.4%. We kept trial A's settings for the narrow outline, for the
larger margin. They live in the tools folder (see tools/README.rst), and
the base outline keeps the defaults under which it signed off. Trial A
first failed the floorplan check's scan rule. The repair had put 14 buffers
and inverters on the output of ``compare_key[149]``, which is also the next
flop's scan input, and the check followed at most 12. The chain was whole,
and both scan tracers now follow up to 64. Run 16 built the same scripts
(commit 40b662c) on seven cores and gave trial A's DEF exactly, so the
router gives the same layout on four and on seven cores.

Run 17 is the clean build of 40b662c, ``make signoff OUTLINE=narrow`` in
an empty clone. It rebuilt the base layout, whose DEF came out identical to
run 13's, then the narrow one, whose DEF was identical to run 16's. The
sign-off command passed 27 checks and failed one, and all nine own checks
passed:

::

    FAIL  ir           0 of 2 items passed, 1086 s
            fail drop/VDD: 2.906 % (at most 2), 20.3 mV at _068253_ (281.988, 143.91)
            fail drop/VSS: 2.8904 % (at most 2), 20.2 mV at _070071_ (281.988, 146.34)
    SIGNOFF FAIL kluang_ifc_narrow (not signed off): 27 passed; failed: ir

The drop sat at the west end of the east band between y = 125 um and 160
um, where the base packs the ``ins_`` pins. The band's logic there drew 2.5
mW in 560 um2, over twice the density of the west band, mostly the input
buffers and capture registers of ``ins_data``. Along one row at y = 143.9
um the straps of the band stood 9 mV to 10 mV down, and the rails lost
another 9 mV from the first M5 pair, at x = 286.5 um, to the band's west
end at 282 um, which no pair feeds.

Run 18 added two M5 pairs and one M7 pair to the east band. The band's drop
went, but VDD then dropped 2.02% in channel C, global routing lost 40 ps
over trial A, utilization rose to 56.3%, and one of the new pairs lay on a
north pin (``res_data[353]``). We dropped it. Run 19 instead spread the east
pins over the whole edge in the base's order, which the requirement for
the east edge allows. IR drop came down to 1.98%, again at the band's west
end, but utilization rose to 56.3%, past the floorplan check's tolerance.
Run 20 spread them over 100 um around the base's middle: +10.5 ps at 56.1%,
still past it. Run 21 tried the router's high effort on run 20's placement:
+8.4 ps and 55.3%, but only +5.6 ps of hold at FF.

Run 22 kept the 100 um spread and trial A's price, and added one M5 pair at
the band's west end, at the first place east of the field's halo that
keeps clear of the north and south pins (x = 282.258 um). It routed at
56.0%, with +16.8 ps setup at SS and +10.1 ps hold at FF, and the sign-off
command's power and IR checks on it gave 1.51% (10.6 mV), now at the west
end of channel C. The same floorplan with the high effort instead missed
hold at FF by 2.7 ps. Run 23 is the clean build of run 22's scripts.

=========================  ========  ========  ========  ========  ========  ========
Stage                      Run 14    Run 15 A  Run 17    Run 19    Run 20    Run 22
=========================  ========  ========  ========  ========  ========  ========
Global route *             -84.4     -32.6     -32.6     -70.4     -47.3     -29.8
ECO with skew              -37.9     +18.0     +18.0     +8.3      +10.5     +16.8
Hold at FF                 +9.9      +9.2      +9.2      +9.7      +6.2      +10.1
Routed utilization         54.8%     55.3%     55.3%     56.3%     56.1%     56.0%
IR drop, worst rail        n/r       n/r       2.91%     1.98%     n/r       1.51%
=========================  ========  ========  ========  ========  ========  ========

Setup is at SS and hold at FF, in ps, from the layout's own extraction, one
corner a session. The global-route figures (*) come from the stage's own
repair session with both corners loaded. IR drop comes from the sign-off
command (``--only power,ir`` for runs 19 and 22).

Sign-off verdict
----------------

Run 23 cloned commit 9697e2f into an empty folder and ran ``make signoff
OUTLINE=narrow SIGNOFF_FLAGS=--record`` once. It built the base layout,
whose DEF equals run 13's, then the narrow one, whose DEF equals run 22's,
then ran the sign-off command and the own checks, 4,752 s in all. The
command ended SIGNOFF PASS, and all nine own checks passed. Its lines,
shortened:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  slack        36 of 36 items passed, 516 s
    PASS  bench        16 of 16 items passed, 547 s
    PASS  ir           2 of 2 items passed, 1237 s
            drop/VDD 1.514 % (at most 2), 10.6 mV at macro_branch65567 (238.842, 170.37)
            drop/VSS 1.2507 % (at most 2), 8.76 mV at remap136888 (239.112, 133.38)
    PASS  routing      5 of 5 items passed, 1670 s
    PASS  gatesim      24 of 24 items passed, 1677 s
    PASS  drc          3 of 3 items passed, 2138 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  clocks       16 of 16 items passed, 3166 s
    PASS  sdc          23 of 23 items passed, 3167 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kluang_ifc_narrow: 28 passed; not applicable: frozen,
             antenna, rebuilt, levels, faults, record

    PASS check-floorplan-routed   utilization 56.0%, 12457 um2 of cells on 22250 um2 free
                                  kept-edges 1175 pins as in the base, 516 east pins in
                                  the base's order and layers, moved 19.494 um west
    9 passed, 0 failed        (own checks)
    exit 0 after 4752 s       (make signoff OUTLINE=narrow)

Sign-off figures of run 23: setup +17.4 ps at SS, hold +9.7 ps at FF in
both modes, 109.0 mW, clock skew 38.6 ps, mean clock latency 316 ps at SS,
port skew 18.3 ps, 81,308 placed cells with no SLVT. The record check added
the narrow outline's 15 figures to runs/signoff.csv beside the base's.

At SS the worst paths still run from the key compare register into hit
selection. At FF the worst hold paths are inside the scan chains. ``make
handoff OUTLINE=narrow`` wrote the views of run 23's database, one corner a
session. The models give ``res_valid`` 427 ps from ``clk`` at SS and 253
ps at FF. The abstracts of runs 13 and 23 have 1,175 identical pins and
differ only in the 516 east pins.

What is thin or unchecked
-------------------------

- Utilization is 56.0%, at the edge of the floorplan check's tolerance
  of one point around 55%. The higher repair price costs area, and the
  router's high effort, which cost less, missed hold at FF by 2.7 ps on
  this floorplan (run 22).
- The narrow outline's repair price differs from the base's, so the two
  layouts are not built by identical settings.
- The worst VDD drop, 1.51%, sits at the west end of channel C, where the
  rows reach the nearest M5 pair from one side only, as in the base
  (1.88%).
- The east pins no longer stand at the base's heights. The exporter's
  facing pins must follow them.
- The DRC deck ran on 126 of the die's 630 windows, as the command
  chooses.
- The scan-chain order and polarity differ from the base's, since the
  chains are stitched by placement.

Area recovery: runs 27 to 29
----------------------------

Run 23 holds 12,457 um2 of cells and taps, 216 um2 more than the base
and 108 um2 over 55.5% of its free area. We measured the cell and tap
area in each stage's database of runs 13 and 23:

=================  ===========  ===========  ==========
Stage              Base, 13     Narrow, 23   Difference
=================  ===========  ===========  ==========
Global placement   11,330       11,444       +114
Placement          11,379       11,541       +163
Clock tree         11,889       12,098       +209
Global route       12,221       12,426       +205
ECO                12,241       12,457       +217
=================  ===========  ===========  ==========

Half of it is there before the repair price applies. Global placement
reads no router settings, and its timed repair kept 98 um2 of buffers and
inverters in the narrow floorplan against -7 um2 in the base. The price
adds the rest at placement and the clock tree. At placement the repair
resized 30,221 cells (17,528 up), against 3,820 up in the base, and left
-17 ps where the base left -68 ps. The clock tree stage adds 302 more hold
buffers than the base. Global routing and the ECO cost about the same in
both. At the end the narrow layout has 540 more SDFHx2 flops, 226 more
SDFHx3 and SDFHx4, and 1,277 more BUFx10, BUFx12f, INVx8 and INVx11 cells
than the base, on the key compare and SEC-DED paths that the price sped
up. Its +16.8 ps of setup margin was paid for with that area.

The area can only be recovered once routing is done, since no earlier
stage meets the clock on its own estimate (-9 ps after the clock tree,
-30 ps on the global routes). The ECO stage now sizes cells down on paths
with slack beyond its 10 ps margin, for the narrow outline only.
In runs 27 to 29 the ECO and finishing stages ran again from run 23's
routed database (the earlier stages' scripts are unchanged), in
scratch folders (trial1 to trial3).

Run 27 sized down 7,504 cells and up 1,262, which brought utilization to
54.9%. The full recovery pass of the router (with buffer removal and pin
swaps) ended 0.03 ps under the margin and was taken back whole, so the
pass now only resizes. Routing the 17,386 changed nets again took up to
33 ps from the paths the recovery had left at the margin, and the useful
skew took only some of it:

::

    eco: after repair     worst slack max -22.8   tns max -108.1
    u_flow_table.g_way[1].u_way.read_word_q[145] -> entry[112]   -4.2 ps
    u_flow_table.u_arbiter.compare_key[88] -> hit_select.entry_q[28]   -3.0 ps

Run 28 repaired setup and hold once more on the new wires, at the ECO's
10 ps margin. That resized 94 cells and reached 9.9 ps, but routing their
457 nets again took 9 ps, and setup ended at +0.8 ps. Run 29 gives that
second repair the global routes' margin of 25 ps, since its nets are
routed again too. It resized 304 cells, routed 886 nets in one call and
ended at +6.7 ps. The recovery took 1,197 flops back to SDFHx1 and sized
most of the large inverters and buffers down, 239 um2 in all.

=========================  ========  ========  ========  ========
Figure                     Run 23    Run 27    Run 28    Run 29
=========================  ========  ========  ========  ========
Setup at SS, layout        +16.8     -4.2      +0.8      +6.7
Hold at FF, layout         +10.1     +10.1     +10.1     +10.1
Setup at SS, sign-off      +17.4     n/r       n/r       +6.6
Hold at FF, sign-off       +9.7      n/r       n/r       +9.6
IR drop VDD, VSS           1.51%,    n/r       n/r       1.51%,
                           1.25%                         1.24%
Cells and taps, um2        12,457    12,209    12,212    12,218
Utilization                56.0%     54.9%     54.9%     54.9%
Router violations          0         0         0         0
=========================  ========  ========  ========  ========

Times are in ps. The layout figures come from the flow's final reports,
one corner a session. Utilization is the floorplan check's, on run 29's
final DEF (``make check-floorplan-routed``), which passed all nine rules.
The sign-off figures for run 29 come from ``signoff run`` with ``--only
timing,power,ir,routing`` on the trial3 layout: slack, electrical,
parasitics, corners, power, routing and ir passed. Its worst setup path
still runs from the key compare register into hit selection
(``compare_key[134]`` to ``hit_select.entry_q[184]``, +6.6 ps).

What is thin or unchecked after run 29:

- Setup margin at SS falls from 17.4 ps to 6.6 ps at sign-off. The recovery
  stops at the ECO's 10 ps margin, and the routing of its nets takes some
  of that back.
- No whole sign-off run has been made of run 29. DRC, LVS, the gate-level
  bench, equivalence and the project's own checks other than the floorplan
  check were not run on it. Of the timing group, the checks clocks, sdc,
  constrained and exceptions had not ended when this was written.
- The recovery and the second repair route some 18,000 nets again, against
  1,100 in run 23. The router finished each round in one call here.
- The base outline runs none of the new steps, so its layout does not
  change.
