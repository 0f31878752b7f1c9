Release 1.0: runs 30 to 32
==========================

Release 1.0 is commit 0bb3320. Run 32 built it from an empty clone with
``make release``, which ran both outlines' sign-off under the command's
release bars, then both hand-off builds and the hand-off check. Runs 30
and 31 came before it and decided how the release had to be run. Figures
that touch the SRAMs rest on their typical-only views with a 10% derate
and are estimates.

.. image:: ../doc/images/kluang_ifc_routed.png

The picture is run 32's routed base layout, drawn by
flow/final_picture.tcl and reduced by ``make readme-picture``.

Run 30: release and record together
-----------------------------------

The first attempt ran ``make release`` at commit 423c0d2 with both
``--release`` and ``--record``, as first planned. Both layouts were built,
but the command refused both sign-off runs at once:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release holds its main figures to within 2% of runs/signoff.csv (2% of
the period for a slack), so the record has to be written first, by a run
that is no release. The narrow rows still held run 23's figures, and the
narrow layout's cell area had fallen by 1.96% since, with the ECO's area
recovery, and its setup slack by 10.8 ps. The hand-off builds and ``make check-handoff`` of run 30 passed.
The release target now passes ``--release`` alone.

Run 31: the narrow outline's record
-----------------------------------

``make signoff OUTLINE=narrow SIGNOFF_FLAGS=--record`` ran in run 30's
clone, whose layouts were up to date, and took 3,551 s. It ended SIGNOFF
PASS with 28 checks and all nine own checks, and wrote the narrow rows.
The base rows stayed run 12's, which run 26 had met exactly at commit
b933876 with the same command.

========================  ============  ============
Narrow figure             Run 23        Run 31
========================  ============  ============
Cell area (sign-off's)    12,220.3 um2  11,981.3 um2
Setup slack at SS         +17.4 ps      +6.6 ps
Hold slack at FF          +9.7 ps       +9.6 ps
Power                     109.03 mW     108.75 mW
Wire length               1.3299 m      1.3334 m
========================  ============  ============

Commit 0bb3320 holds that record.

Run 32: the release
-------------------

``make release CPUS=0-14`` ran in an empty clone of commit 0bb3320 from
18:20 to 20:58 UTC on 2026-12-20, 9,460 s in all. Nothing else ran on the
machine for most of it, so it was pinned to all fifteen cores. The layout
stages keep their eight threads, and the base and narrow DEFs came out
identical to run 30's on eight cores (and the base's to run 13's). Each
part, from build/release.txt:

::

    PASS signoff, 4963 s
    PASS signoff-narrow, 4390 s
    PASS handoff, 25 s
    PASS handoff-narrow, 23 s
    PASS check-handoff, 58 s
    release: 5 passed, 0 failed

The sign-off command's lines, shortened:

::

    base     PASS  lock         2 of 2 items passed, 0 s
    base     PASS  slack        36 of 36 items passed, 859 s
    base     PASS  ir           2 of 2 items passed, 1243 s
    base     PASS  goals        3 of 3 items passed, 0 s
    base     PASS  record       17 of 17 items passed, 0 s
    base     SIGNOFF PASS kluang_ifc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    narrow   PASS  slack        36 of 36 items passed, 529 s
    narrow   PASS  ir           2 of 2 items passed, 1188 s
    narrow   PASS  goals        4 of 4 items passed, 0 s
    narrow   PASS  record       17 of 17 items passed, 0 s
    narrow   SIGNOFF PASS kluang_ifc_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports say ``release: true``. The record check compared 17 figures
of each outline with runs/signoff.csv. The own checks passed 9 of 9 for
each outline, with utilization at 46.5% (12,241 um2 on 26,329 um2) and
54.9% (12,218 um2 on 22,250 um2). The hand-off check's lines:

::

    base pins: handoff check: PASS, pins of build/flow/handoff/kluang_ifc.lef
    narrow pins: handoff check: PASS, pins of build/narrow/handoff/kluang_ifc.lef
    base slow: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +0.88 ps (reg_rdata[13] c2o-max)
    narrow slow: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +1.60 ps (reg_rdata[10] c2o-max)
    base fast: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +0.68 ps (scan_out[12] c2o-max)
    narrow fast: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +0.85 ps (reg_rdata[10] c2o-max)

.. image:: images/release_narrow_routed.png

The narrow layout of run 32, drawn by flow/final_picture.tcl and reduced
with ImageMagick in the same way.

===============================  ===============  ===============  ===============  ===============
Figure                           Base, run 13     Base, run 32     Narrow, run 23   Narrow, run 32
===============================  ===============  ===============  ===============  ===============
Setup slack at SS                +1.1 ps          +1.1 ps          +17.4 ps         +6.6 ps
Hold slack at FF                 +8.8 ps          +8.8 ps          +9.7 ps          +9.6 ps
Static IR drop, VDD and VSS      1.88%, 1.27%     1.88%, 1.27%     1.51%, 1.25%     1.51%, 1.24%
Power                            108.6 mW         108.6 mW         109.0 mW         108.8 mW
Cells and taps, routed           12,241 um2       12,241 um2       12,457 um2       12,218 um2
Utilization                      46.5%            46.5%            56.0%            54.9%
Die area                         65,707 um2       65,707 um2       61,627 um2       61,627 um2
===============================  ===============  ===============  ===============  ===============

What was not run or not checked: no chip top has read the views; the
hand-off check reads them with a one-instance top, and checks the GDS and
netlist copies for presence only. The release bars were met with nothing
open, and signoff/pending is empty.
