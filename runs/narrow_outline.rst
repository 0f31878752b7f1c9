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
