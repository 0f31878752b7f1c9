Release 1.4: runs 72 and 73
===========================

Release 1.4 changes the testbench alone: the insert hand-over case has a
third group of trials, a delete of a second idle flow of the set around a
hit (Kluang-IFC testbench, Protocol model cases, and Faults outside the
mutant draw). Its design, layouts and sign-off configurations are release
1.2's, so no layout run was made for it. Runs 72 and 73 show that its
commit builds and signs off with the new test.

Before the commit, the changed testbench was run on the unchanged sources
(not numbered, in scratch folders): ``aging_handover`` in the simulator
on the patched RTL with seeds 1 to 7 and on the frozen RTL, ``make
eco-sim`` 13 of 13, and ``signoff run signoff/kluang_ifc_eco.toml --only
lock,design,bench,coverage,mutants``: 5 of 5 passed, survivors 17, 92 and
110 as before. The fault that the group is for was run in scratch copies
only; its first failures are in the testbench document and in the message
of commit 49b5308.

Run 72: CI at the release commit
--------------------------------

``.ci/run`` with ``HOME`` an empty folder and ``CPUS=11-14``, in an empty
clone of commit db0c6f8, from 03:00 to 03:14 UTC on 2026-12-23, beside run
73: 8 of 8 steps passed (function 571 s, simulator 17 s, flow 24 s,
flow-bad 1 s, equiv 11 s, early 139 s, floorplan 7 s, floorplan-bad
73 s), 844 s in all. The function step's bench passed 16 of 16 and its
mutant check 2 of 2, with the same three survivors (17, 92, 110).

Run 73: the release run
-----------------------

Release 1.4 is commit db0c6f8. ``make release CPUS=0-10`` ran in an empty
clone of it beside the lock, with build/ linked to an empty cache folder,
from 03:00 to 05:13 UTC (7,978 s). It built both frozen layouts from
synthesis, identical to release 1.1's (DEF sha256 77d1fd0c... and
397c6139...), and the ECO on them, identical to release 1.2's
(730dd07f... and 8fff5178...), so the routed picture in the README
(release 1.2's base layout) stands. From build/release.txt:

::

    PASS signoff, 3451 s
    PASS signoff-narrow, 4407 s
    PASS handoff, 18 s
    PASS handoff-narrow, 16 s
    PASS check-handoff, 40 s
    PASS test-check-handoff, 45 s
    release: 6 passed, 0 failed

The sign-off command's lines, shortened:

::

    base     PASS  lock         2 of 2 items passed, 0 s
    base     PASS  frozen       3 of 3 items passed, 242 s
    base     PASS  bench        16 of 16 items passed, 243 s
    base     PASS  slack        36 of 36 items passed, 545 s
    base     PASS  mutants      2 of 2 items passed, 1833 s
    base     PASS  exceptions   3 of 3 items passed, 2888 s
    base     PASS  goals        8 of 8 items passed, 0 s
    base     PASS  record       17 of 17 items passed, 0 s
    base     SIGNOFF PASS kluang_ifc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    narrow   PASS  lock         2 of 2 items passed, 0 s
    narrow   PASS  bench        16 of 16 items passed, 555 s
    narrow   PASS  mutants      2 of 2 items passed, 2124 s
    narrow   PASS  exceptions   3 of 3 items passed, 3277 s
    narrow   PASS  goals        9 of 9 items passed, 0 s
    narrow   PASS  record       17 of 17 items passed, 0 s
    narrow   SIGNOFF PASS kluang_ifc_narrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures, as in release 1.2: base setup +3.97 ps at SS, hold +8.75 ps,
94.54 mW; narrow setup +31.36 ps, hold +9.01 ps, 94.46 mW. The bench's
``aging_handover`` run took 158,952 cycles (4,584 checks, 0 errors). The
own checks passed 9 of 9 for each outline, and the hand-off check gave
release 1.2's figures (worst +1.59/+0.74 ps base, +1.60/+0.78 ps narrow,
slow/fast), its bad-input test 13 of 13. The host was about twice as fast
as in run 71 (sign-offs of 3,451 s and 4,407 s against 7,079 s and
6,904 s); this was not measured further.

Not run
-------

No layout, synthesis or ECO run was made apart from the release run's own
rebuild. ``make sim`` was run only as CI's simulator step and before the
commit. The fault was run on RTL copies only, not on a netlist.
