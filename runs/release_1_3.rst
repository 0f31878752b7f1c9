Release 1.3: runs 70 and 71
===========================

Release 1.3 changes the Kluang-IFC interface alone (Register port: the
access times after a register-port reset). Its design, layouts and
sign-off configurations are release 1.2's, so no layout run was made for
it. Runs 70 and 71 show that its commit still builds and signs off.

The interface sentence rests on a reading of the register side's reset
synchronizer and launch condition and on a probe simulation of release
1.2's patched sources, which was not committed (its figures are in the
message of commit 5e60364). The probe did not cover a register-port reset
that meets an access in flight.

Run 70: CI at the release commit
--------------------------------

``.ci/run`` with ``HOME`` an empty folder and ``CPUS=11-14``, in an empty
clone of commit 8611dcf, from 05:42 to 06:09 UTC on 2026-12-22, beside run
71: 8 of 8 steps passed (function 1,059 s, simulator 36 s, flow 62 s,
flow-bad 4 s, equiv 28 s, early 284 s, floorplan 14 s, floorplan-bad
147 s), 1,634 s in all.

Run 71: the release run
-----------------------

Release 1.3 is commit 8611dcf. ``make release CPUS=0-10`` ran in an empty
clone of it beside the lock, with build/ linked to an empty cache folder,
from 05:42 to 09:39 UTC. It built both frozen layouts from synthesis,
identical to release 1.1's (77d1fd0c... and 397c6139...), and the
ECO on them, identical to release 1.2's (730dd07f... and 8fff5178...).
From build/release.txt:

::

    PASS signoff, 7079 s
    PASS signoff-narrow, 6904 s
    PASS handoff, 34 s
    PASS handoff-narrow, 29 s
    PASS check-handoff, 67 s
    PASS test-check-handoff, 66 s
    release: 6 passed, 0 failed

The sign-off command's lines, shortened:

::

    base     PASS  lock         2 of 2 items passed, 0 s
    base     PASS  frozen       3 of 3 items passed, 548 s
    base     PASS  slack        36 of 36 items passed, 1746 s
    base     PASS  exceptions   3 of 3 items passed, 6055 s
    base     PASS  goals        8 of 8 items passed, 0 s
    base     PASS  record       17 of 17 items passed, 0 s
    base     SIGNOFF PASS kluang_ifc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    narrow   PASS  lock         2 of 2 items passed, 0 s
    narrow   PASS  exceptions   3 of 3 items passed, 5403 s
    narrow   PASS  goals        9 of 9 items passed, 0 s
    narrow   PASS  record       17 of 17 items passed, 0 s
    narrow   SIGNOFF PASS kluang_ifc_narrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed 9 of 9 for each outline, and the hand-off check
gave release 1.2's figures (worst +1.59/+0.74 ps base, +1.60/+0.78 ps
narrow, slow/fast). The sign-offs took about twice as long as in run 68
(3,288 s and 3,570 s). The shift mode's SS timing script alone ran for
over an hour in the base run. CI's function step also took 1,059 s
against 558 s in run 69, so the host seems slower. This was not measured
further.

Not run
-------

No layout, synthesis or ECO run was made apart from the release run's own
rebuild. ``make sim`` was run only as CI's simulator step.
