Release 1.2: runs 59 to 69
==========================

Release 1.2 mends the register port's ECC_INJECT clear and times
``scan_en`` in sign-off. Both change the signed-off layouts of release
1.1, so both outlines were signed off again. Figures that touch the SRAMs
rest on their typical-only views with a 10% derate and are estimates.

Run 59: scan_en timed on release 1.1's layout
---------------------------------------------

Neither sign-off mode timed a switch of ``scan_en``: the functional
constraints held it at 0 and the shift constraints at 1. Run 59 ran the
sign-off command's timing checks (``--only
corners,parasitics,slack,sdc,constrained,exceptions``) on release 1.1's
routed base layout with the shift constraints of commit 94e3d0b, which
leave ``scan_en`` free with the 4 ns budget of every shift input. Slack
passed 36 of 36 items. From its timing tables (``sta.tsv`` of the shift
mode), the paths that start at ``scan_en``:

========================================  ============  ============  ============
Endpoints                                 Count         Setup at SS   Hold at FF
========================================  ============  ============  ============
Every endpoint of ``scan_en``             15,198        +5,227 ps     +41.8 ps
The 555 ``reg_clk`` registers             555           +5,377 ps     +107.1 ps
The 223 clock gates' test enables         223           +5,227 ps     +118.2 ps
========================================  ============  ============  ============

The endpoints are the scan enables of the 14,960 registers, the test
enables of the 223 clock gates and the chip enables of the macros, which
``scan_en`` holds low in scan test. The worst setup is at
``clockgate$_18/SE`` and the worst hold at the scan enable of
``u_flow_table.g_way[2].u_way.entry[238]``. The layout's own
constraints keep their two exceptions on ``scan_en`` (no path to
``reg_clk``, no setup to the gates' test enables), with reasons that now
name the shift mode as what times them. The run's other checks passed
too (sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3), in 2,261 s, and it
counted 83,819 timed endpoints and 13 exceptions, against release 1.1's
68,621 and 14: the shift mode now times the scan enables and the
functional paths, and its case analysis on ``scan_en`` is gone.

Runs 60 and 61: the mended RTL from synthesis
---------------------------------------------

Commit 79ee989 put the ECC_INJECT mend into the RTL (one register and the
clear condition). Synthesized afresh, it gave 45,238 cells against release
1.1's 44,960, with hundreds of cells of other kinds (397 fewer OA222, 227
fewer OAI21), so its layout was a new layout.

- Run 60 built the base outline with the layout scripts of release 1.1.
  Global routing found 26% of the die asking for more than detailed
  routing can fill, up to 143% at (156.2, 59.3) um, the south end of
  channel B (release 1.1: 130% at (247.4, 41.0) um, with its setup at
  -64.4 ps there against run 60's -33.9 ps). The route stage left 3,594,
  2,784 and 2,185 violations after its three calls (release 1.1: none
  after one), mostly M6 spacing over the south row beside channel B, on
  nets of ways 2 and 3 and of the hit select. The ECO stage routed 7,381
  nets again and stayed at 670 violations from its fourth call on. It was
  stopped.
- Run 61 took the narrow outline's measures into the base: no spacing
  rule on the clock tree, the constraints read again on the extracted
  wires, and slew repair there. The hot spot stayed (141% at (156.2,
  53.6) um), the route stage left 4,335, 2,676 and 2,077 violations, and
  the ECO stage read -127.4 ps before its repair and still had 646
  violations after its first routing call. It was stopped.

Closing a new netlist was then given up in favour of an ECO on the
signed-off layouts. The RTL went back to the frozen RTL in commit
d795463, and the mend with its test became eco/ecc_inject_written.patch.
The flow changes of run 61 were not kept.

Runs 62 and 63: the ECO on the routed databases
-----------------------------------------------

flow/eco_inject.tcl (commit 1dd50f2) makes the patch's change in the
finished database of each outline, which make rebuilt identical to
release 1.1's (routed DEFs 77d1fd0c... and 397c6139...). It adds four
cells (the register, a NAND and an AND gate for its input, and an AND-OR
gate in the enables' load condition) and routes the nets whose pins
changed. From the stage logs:

::

    base    eco: load condition moved to eco_inject_clear for 3 pins
    base    eco: 12 nets to route again
    base    eco: routing call 1, 0 violations left
    narrow  eco: load condition moved to eco_inject_clear for 4 pins
    narrow  eco: 12 nets to route again
    narrow  eco: routing call 1, 0 violations left

On each stage's extracted wires, read in one session with both corners,
the worst setup and hold are the same before and after the change (base
+7.0 ps and +8.6 ps, narrow +25.2 ps and +9.2 ps). The new paths have room:
in the base, the new register's input has +297.3 ps of setup and +73.5 ps
of hold, and the enables' inputs +122.4 ps and +52.7 ps.

The finishing stage's reports, one corner a session:

=====================================  ============  ============
Figure                                 Base          Narrow
=====================================  ============  ============
Setup slack at SS                      +7.0 ps       +25.2 ps
Hold slack at FF                       +8.6 ps       +9.2 ps
Macro lead at SS, on the mean          39.6 ps       43.0 ps
Macro lead at FF, on the mean          27.1 ps       26.1 ps
=====================================  ============  ============

The routed DEFs have SHA-256 730dd07f... (base) and 8fff5178...
(narrow), and make rebuilt both identically. The clock trees are release
1.1's. Their clock-tree stage gave one macro
input a delay cell in the base outline and nine in the narrow one
(``cts: 1 macro inputs given a delay cell`` and ``... 9 ...`` in the
stage logs of the frozen layouts).

.. image:: images/base_routed_run62.png
   :alt: Routed base layout of release 1.2

.. image:: images/narrow_routed_run63.png
   :alt: Routed narrow layout of release 1.2

Run 64: the base outline's sign-off
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record CPUS=0-14`` at commit 1dd50f2, from
01:19 to 02:05 UTC on 2026-12-22. It found the frozen layout and the ECO
up to date, ran the sign-off command on signoff/kluang_ifc_eco.toml, and
wrote the rows of ``kluang_ifc_eco`` into runs/signoff.csv. The command's
lines, shortened:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    7 of 7 items passed, 165 s
    PASS  design       14 of 14 items passed, 228 s
    PASS  frozen       3 of 3 items passed, 315 s
    PASS  bench        16 of 16 items passed, 334 s
    PASS  coverage     3 of 3 items passed, 446 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  equiv        6 of 6 items passed, 645 s
    PASS  power        4 of 4 items passed, 886 s
    PASS  rtl          7 of 7 items passed, 905 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  gatesim      24 of 24 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  mutants      2 of 2 items passed, 1789 s
    PASS  clocks       16 of 16 items passed, 2575 s
    PASS  sdc          23 of 23 items passed, 2576 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kluang_ifc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it passed 9 of 9 on the
ECO's layout and the patched RTL (floorplan rules placed and routed, the
scan shift through all 16 chains, the four-state reset check of RTL and
netlist, the SLVT share, each with its bad input). The scan trace finds
the new register in chain 5, which now has 962 registers.

=====================================  ==================  ==================
Figure                                 Release 1.1 (48)    Release 1.2 (64)
=====================================  ==================  ==================
Setup slack, functional, SS            +3.99 ps            +3.97 ps
Hold slack, functional, FF             +8.75 ps            +8.75 ps
Setup and hold slack, shift            not recorded        +451 ps, +8.75 ps
``scan_en`` endpoints, setup at SS     not timed           15,184, +5,227 ps
``scan_en`` endpoints, hold at FF      not timed           15,184, +42.3 ps
Timed endpoints                        68,621              83,824
Exceptions                             14                  13
Workload power                         94.54 mW            94.54 mW
Static drop, VDD and VSS               1.54%               1.54%, 1.34%
Mutants caught, all and control        29 of 30, 18 of 20  29 of 30, 18 of 20
Cells added, moved, removed, resized   n/a                 4, 0, 0, 0
=====================================  ==================  ==================

The worst setup path is release 1.1's (``compare_key[116]`` to
``u_hit_select.entry_q[26]``). The worst of the shift mode is ``rst_n``
to the first stage of its synchronizer under its 941 ps bound. The 555
``reg_clk`` registers take ``scan_en`` with +107.7 ps of hold at FF and the
gates' test enables with +118.8 ps. The mutant draw of the patched sources
has the same three survivors as the frozen one, with the ``pend_key_q``
mutant numbered 110 instead of 111.

Run 65: the narrow outline's sign-off
-------------------------------------

``make signoff OUTLINE=narrow SIGNOFF_FLAGS=--record CPUS=0-14`` at commit
917a008, from 02:06 to 02:55 UTC, on signoff/kluang_ifc_narrow_eco.toml.
It ended ``SIGNOFF PASS kluang_ifc_narrow_eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, with the goals 5 of 5 and the
rows of ``kluang_ifc_narrow_eco`` written into runs/signoff.csv, and the
own checks passed 9 of 9. Its clocks, sdc, constrained and exceptions
checks took 2,593 s, as in run 64.

=====================================  ==================  ==================
Figure                                 Release 1.1 (55)    Release 1.2 (65)
=====================================  ==================  ==================
Setup slack, functional, SS            +31.36 ps           +31.36 ps
Hold slack, functional, FF             +9.01 ps            +9.01 ps
``scan_en`` endpoints, setup at SS     not timed           15,184, +5,242 ps
``scan_en`` endpoints, hold at FF      not timed           15,184, +40.3 ps
Workload power                         94.45 mW            94.46 mW
Static drop, VDD and VSS               1.05%, 1.05%        1.05%, 1.05%
Utilization of the free area           54.2%               54.2% (12,070 um2)
Cells added, moved, removed, resized   n/a                 4, 0, 0, 0
=====================================  ==================  ==================

The ``reg_clk`` registers take ``scan_en`` with +107.2 ps of hold at FF
and the gates' test enables with +139.9 ps. The routed floorplan check
found the kept edges as before: 1,175 pins as in the base, and 516 east
pins in the base's order and layers, moved 19.494 um west with the edge.

Run 66: CI
----------

``.ci/run`` with ``HOME`` an empty folder and ``CPUS=11-14``, in an empty
clone of commit 8328696, while run 64 ran on the machine. From
build/ci/steps.txt:

::

    PASS function, 573 s
    PASS simulator, 16 s
    PASS flow, 34 s
    PASS flow-bad, 2 s
    PASS equiv, 14 s
    PASS early, 132 s
    PASS floorplan, 6 s
    PASS floorplan-bad, 73 s
    8 passed, 0 failed

The function step ran the ECO's base configuration on the patched
sources, and the simulator step the patched bench, whose ecc run printed
the offsets that its writes met:

::

    ECC_INJECT offsets met (write cycle less the nearest decision: trials): -6:2 -5:2 -4:2 -3:2 -2:2 -1:2 +0:2 +1:2 +2:2 +3:2 +4:2 +5:2
    ECC_INJECT flips taken by the command decided there at -6 -5 -4 -3 -2, by the next one at -1 +0 +1 +2 +3 +4 +5

Run 67: hand-off views of release 1.2
-------------------------------------

``make eco-handoff`` for both outlines, ``make check-handoff`` and ``make
test-check-handoff`` at commit 02873b4, on the layouts that runs 64 and
65 signed off:

::

    base pins: PASS release-pins  1693 of 1693 pins (5041 shapes) identical to tests/cases/pins_release_1_0_base.txt
    narrow pins: PASS kept-edges    1175 of 1175 west, north and south pins identical to build/eco/flow/handoff/kluang_ifc.lef, 516 east pins against its order
    narrow pins: PASS release-pins  1693 of 1693 pins (5039 shapes) identical to tests/cases/pins_release_1_0_narrow.txt
    base slow: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +1.59 ps (reg_rdata[9] c2o-max)
    narrow slow: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +1.60 ps (reg_rdata[1] c2o-max)
    base fast: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +0.74 ps (reg_rdata[11] c2o-max)
    narrow fast: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +0.78 ps (reg_rdata[2] c2o-max)
    handoff bad-input test: PASS, 13 of 13 broken copies failed the check as expected

Run 68: the release run
-----------------------

Release 1.2 is commit ba4f34a. ``make release CPUS=0-10`` ran in an empty
clone of it beside the lock, with build/ linked to an empty cache folder,
from 02:59 to 04:58 UTC, while CI (run 69) shared cores 11 to 14 for its
first 20 minutes. It built both frozen layouts from synthesis, which came
out identical to release 1.1's (77d1fd0c... and 397c6139...), and the ECO
on them, identical to runs 62 and 63 (730dd07f... and 8fff5178...). From
build/release.txt:

::

    PASS signoff, 3288 s
    PASS signoff-narrow, 3570 s
    PASS handoff, 15 s
    PASS handoff-narrow, 15 s
    PASS check-handoff, 33 s
    PASS test-check-handoff, 43 s
    release: 6 passed, 0 failed

The sign-off command's lines, shortened:

::

    base     PASS  lock         2 of 2 items passed, 0 s
    base     PASS  frozen       3 of 3 items passed, 276 s
    base     PASS  equiv        6 of 6 items passed, 312 s
    base     PASS  slack        36 of 36 items passed, 502 s
    base     PASS  drc          3 of 3 items passed, 1462 s
    base     PASS  clocks       16 of 16 items passed, 2756 s
    base     PASS  goals        8 of 8 items passed, 0 s
    base     PASS  record       17 of 17 items passed, 0 s
    base     SIGNOFF PASS kluang_ifc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    narrow   PASS  lock         2 of 2 items passed, 0 s
    narrow   PASS  clocks       16 of 16 items passed, 2669 s
    narrow   PASS  goals        9 of 9 items passed, 0 s
    narrow   PASS  record       17 of 17 items passed, 0 s
    narrow   SIGNOFF PASS kluang_ifc_narrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals include the ECO's own (4 cells added, none moved, removed or
resized), which runs 64 and 65 had not yet judged. The own checks passed 9
of 9 for each outline, and the hand-off check gave the figures of run 67.

Run 69: CI at the release commit
--------------------------------

``.ci/run`` with ``HOME`` an empty folder and ``CPUS=11-14``, in an empty
clone of commit ba4f34a: 8 of 8 steps passed (function 558 s, simulator
16 s, flow 22 s, flow-bad 2 s, equiv 13 s, early 136 s, floorplan 6 s,
floorplan-bad 76 s).

Not run
-------

``make equiv`` and ``make test-equiv`` (the equivalence checker) were not
run on the ECO's netlists; the sign-off command's equiv and rtl checks
proved them. The insert probe's offsets were seen only in ``make sim``
runs of the patched bench (runs 66 and 69, and the runs before the patch
was written).
