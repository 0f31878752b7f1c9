Release 1.1: runs 56 and 57
===========================

Release 1.1 is commit 3130b13. Run 56 built it from an empty clone with
``make release``, which ran both outlines' sign-off under the command's
release bars, then both hand-off builds and the hand-off check. The
records that it compares with were renewed before it: the base rows by
run 48 (commit e96fc38) and the narrow rows by run 55 (commit 5bb68ea),
whose layouts the release must meet. Figures that touch the SRAMs rest on
their typical-only views with a 10% derate and are estimates.

``make release CPUS=0-14`` ran in an empty clone of commit 3130b13, in
/var/cache/kluang/rel11 with build/ linked to an empty cache folder, from
09:48 to 12:00 UTC on 2026-12-21, 7,916 s in all. Nothing else ran on the
machine for most of it. The layout stages keep their eight threads. The
base's routed DEF came out identical to run 48's (SHA-256 77d1fd0c...)
and the narrow's to run 55's (397c6139...). Each part, from
build/release.txt:

::

    PASS signoff, 3549 s
    PASS signoff-narrow, 4275 s
    PASS handoff, 27 s
    PASS handoff-narrow, 23 s
    PASS check-handoff, 41 s

The sign-off command's lines, shortened:

::

    base     N/A   lock         there is no ../shared/lock, so nothing was compared
    base     PASS  equiv        6 of 6 items passed, 229 s
    base     PASS  slack        36 of 36 items passed, 857 s
    base     PASS  power        4 of 4 items passed, 859 s
    base     PASS  ir           2 of 2 items passed, 1324 s
    base     PASS  drc          3 of 3 items passed, 1793 s
    base     PASS  clocks       16 of 16 items passed, 3069 s
    base     N/A   levels       no macro is a hardened block with a gds and no netlist
    base     PASS  goals        4 of 4 items passed, 0 s
    base     PASS  record       17 of 17 items passed, 0 s
    base     SIGNOFF PASS kluang_ifc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    narrow   N/A   lock         there is no ../shared/lock, so nothing was compared
    narrow   PASS  equiv        6 of 6 items passed, 176 s
    narrow   PASS  slack        36 of 36 items passed, 477 s
    narrow   PASS  power        4 of 4 items passed, 643 s
    narrow   PASS  ir           2 of 2 items passed, 946 s
    narrow   PASS  drc          3 of 3 items passed, 1852 s
    narrow   PASS  clocks       16 of 16 items passed, 3284 s
    narrow   N/A   levels       no macro is a hardened block with a gds and no netlist
    narrow   PASS  goals        5 of 5 items passed, 0 s
    narrow   PASS  record       17 of 17 items passed, 0 s
    narrow   SIGNOFF PASS kluang_ifc_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both reports say ``release: true``, and the record check compared 17
figures of each outline with runs/signoff.csv. The own checks passed 9 of
9 for each outline, with utilization at 45.2% (11,906 um2 on 26,329 um2)
and 54.2% (12,069 um2 on 22,250 um2), against release 1.0's 46.5% and
54.9%.

The clone stood where no ../shared/lock is, so the command's lock check had
nothing to compare in this run (N/A, with that reason). The lock was
compared by ``signoff lock`` in a second clone of commit 3130b13 placed
beside it, after the base part had ended:

::

    pass files: 0 of 8 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

Runs 48 and 55, whose records the release met, passed the lock check
inside the sign-off run (3 of 3 items in run 55).

The hand-off check's lines:

::

    base pins: handoff check: PASS, pins of build/flow/handoff/kluang_ifc.lef
    narrow pins: handoff check: PASS, pins of build/narrow/handoff/kluang_ifc.lef
    base slow: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +1.59 ps (reg_rdata[9] c2o-max)
    narrow slow: NOTE the view's SDC counts budgets from u_miss.ring[2][211]$_DFFE_PP_/CLK, -0.00 ps from the block's u_miss.port_desc[89]$_DFFE_PP_/CLK
    narrow slow: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +1.60 ps (reg_rdata[1] c2o-max)
    base fast: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +0.74 ps (reg_rdata[11] c2o-max)
    narrow fast: handoff check: PASS, 1518 ports compared, 171 untimed on both sides, worst difference +0.78 ps (reg_rdata[2] c2o-max)

Both abstracts hold release 1.0's pins: 1,693 of 1,693 pins identical to
the pin list of each outline (the pins step's release-pins rule).

=========================================  ============  ============  ============  ============
Figure (sign-off)                          Base, 1.0     Base, 1.1     Narrow, 1.0   Narrow, 1.1
                                           (run 32)      (run 56)      (run 32)      (run 56)
=========================================  ============  ============  ============  ============
Workload power                             108.6 mW      94.5 mW       108.8 mW      94.5 mW
Registers                                  21.5 mW       11.7 mW       21.6 mW       11.5 mW
Clock tree and gates                       9.3 mW        7.8 mW        9.5 mW        8.3 mW
Other logic                                12.1 mW       9.3 mW        12.0 mW       9.0 mW
Macros, with the figure sign-off adds      65.7 mW       65.7 mW       65.7 mW       65.7 mW
Setup slack, SS                            +1.1 ps       +4.0 ps       +6.6 ps       +31.4 ps
Hold slack, FF                             +8.8 ps       +8.8 ps       +9.6 ps       +9.0 ps
Clock latency (mean at SS)                 328 ps        394 ps        317 ps        388 ps
Clock skew                                 56.6 ps       46.3 ps       39.8 ps       57.9 ps
Static IR drop, worst rail                 1.88%         1.54%         1.51%         1.05%
Utilization, routed (floorplan check)      46.5%         45.2%         54.9%         54.2%
Cells after synthesis                      61,716        44,960        61,716        44,960
Latency, first beat to result              14 cycles     14 cycles     14 cycles     14 cycles
Header rate                                500 / 1,000   500 / 1,000   500 / 1,000   500 / 1,000
=========================================  ============  ============  ============  ============

The power parts are summed by cell kind from each power check's instance
table (run 48's and run 55's, whose layouts the release rebuilt
identically); the other figures are the sign-off reports' own. Both
outlines meet the 101.0 mW goal with 6.5 mW to spare.

.. image:: images/narrow_routed_run55.png

The narrow layout of runs 55 and 56; the base's is the README's picture
(run 47's layout, the same DEF).

Run 57: the release beside the lock
-----------------------------------

Run 57 ran ``make release CPUS=0-14`` again in an empty clone of commit
3130b13, this time placed where the sign-off command finds the lock, so
that its lock check compares inside the release run. It ran from 13:22
to 17:29 UTC on 2026-12-21, 14,872 s in all. CI (run 58) shared the
machine for about 20 minutes of the base part, and the clocks check took
6,371 s (base) and 5,809 s (narrow) against run 56's 3,069 s and
3,284 s. The routed DEFs came out identical to run 56's, run 48's and
run 55's (SHA-256 77d1fd0c... and 397c6139...). From build/release.txt:

::

    PASS signoff, 7196 s
    PASS signoff-narrow, 7512 s
    PASS handoff, 36 s
    PASS handoff-narrow, 33 s
    PASS check-handoff, 95 s

The sign-off command's lines, shortened:

::

    base     PASS  lock         3 of 3 items passed, 0 s
    base     PASS  equiv        6 of 6 items passed, 520 s
    base     PASS  power        4 of 4 items passed, 1327 s
    base     PASS  slack        36 of 36 items passed, 1503 s
    base     PASS  ir           2 of 2 items passed, 1893 s
    base     PASS  drc          3 of 3 items passed, 3059 s
    base     PASS  clocks       16 of 16 items passed, 6371 s
    base     PASS  goals        4 of 4 items passed, 0 s
    base     PASS  record       17 of 17 items passed, 0 s
    base     SIGNOFF PASS kluang_ifc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    narrow   PASS  lock         3 of 3 items passed, 0 s
    narrow   PASS  equiv        6 of 6 items passed, 395 s
    narrow   PASS  slack        36 of 36 items passed, 602 s
    narrow   PASS  power        4 of 4 items passed, 1637 s
    narrow   PASS  ir           2 of 2 items passed, 2015 s
    narrow   PASS  drc          3 of 3 items passed, 2905 s
    narrow   PASS  clocks       16 of 16 items passed, 5809 s
    narrow   PASS  goals        5 of 5 items passed, 0 s
    narrow   PASS  record       17 of 17 items passed, 0 s
    narrow   SIGNOFF PASS kluang_ifc_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both reports say ``release: true``. With the lock compared, each outline
passed 29 checks, as release 1.0 did in run 32. The own checks passed 9
of 9 for each outline, and the hand-off check gave the same lines as in
run 56 (worst difference +1.59 ps base and +1.60 ps narrow at SS, +0.74
ps and +0.78 ps at FF, 1,518 ports each, both abstracts on release 1.0's
pin lists).

The clock-gating checks at the 223 enables, from ``make enable-paths`` on
each outline's sign-off timing (the five worst of each check, in ps):

::

    base, SS setup: 223 enables, worst +88.1 ps, 0 below 0
           +88.1  clockgate$_34/ENA        from u_flow_table.u_hit_select.way_q[1]$_DFF_P_/QN
           +90.3  clockgate$_44/ENA        from u_flow_table.u_hit_select.way_q[1]$_DFF_P_/QN
           +90.8  clockgate$_31/ENA        from u_flow_table.u_hit_select.way_q[1]$_DFF_P_/QN
           +91.1  clockgate$_32/ENA        from u_flow_table.u_hit_select.way_q[1]$_DFF_P_/QN
           +92.8  clockgate$_42/ENA        from u_flow_table.u_hit_select.way_q[1]$_DFF_P_/QN
    base, FF hold: 223 enables, worst +58.3 ps, 0 below 0
           +58.3  clockgate$_14/ENA        from u_marker.access_wait$_DFF_P_/QN
           +75.7  clockgate$_208/ENA       from u_flow_table.u_aging.timer_q[22]$_DFFE_PP_/QN
           +78.0  clockgate$_191/ENA       from u_miss.port_full$_DFF_P_/QN
           +78.4  clockgate$_207/ENA       from u_miss.in_valid$_DFF_P_/QN
           +81.8  clockgate$_185/ENA       from u_result.stage2_valid$_DFF_P_/QN
    narrow, SS setup: 223 enables, worst +123.9 ps, 0 below 0
          +123.9  clockgate$_45/ENA        from u_flow_table.u_insert.set[2]$_DFFE_PP_/QN
          +126.3  clockgate$_35/ENA        from u_flow_table.u_hit_select.entry_q[1]$_DFF_P_/QN
          +127.4  clockgate$_32/ENA        from u_flow_table.u_hit_select.entry_q[1]$_DFF_P_/QN
          +133.1  clockgate$_41/ENA        from u_flow_table.u_insert.set[2]$_DFFE_PP_/QN
          +136.5  clockgate$_31/ENA        from u_flow_table.u_hit_select.entry_q[1]$_DFF_P_/QN
    narrow, FF hold: 223 enables, worst +66.2 ps, 0 below 0
           +66.2  clockgate$_14/ENA        from u_marker.access_wait$_DFF_P_/QN
           +68.8  clockgate$_190/ENA       from u_result.stage2_valid$_DFF_P_/QN
           +74.3  clockgate$_104/ENA       from u_flow_table.u_arbiter.entry_ptr_q$_DFF_P_/QN
           +77.3  clockgate$_153/ENA       from u_convert.mac_valid$_DFF_P_/QN
           +78.5  clockgate$_185/ENA       from u_result.stage2_valid$_DFF_P_/QN

The other two checks have more room: hold at SS (worst +120.4 ps base,
+132.3 ps narrow) and setup at FF (+472.5 ps and +448.6 ps). Every enable
is timed at both corners in both outlines.

Run 57 used the release target of commit 3130b13, which has no step for
the hand-off check's bad-input test. That test (13 cases at commit
bc047df) passed 13 of 13 on run 57's views and layouts, run by hand from
the later commit's scripts.

Run 58: CI after release 1.1
----------------------------

Run 58 is ``.ci/run`` in an empty clone of commit 8fda862, with HOME an
empty folder, while run 57's base sign-off was in its clocks check. It
passed 8 of 8 steps:

::

    PASS function, 675 s
    PASS simulator, 44 s
    PASS flow, 59 s
    PASS flow-bad, 4 s
    PASS equiv, 26 s
    PASS early, 254 s
    PASS floorplan, 15 s
    PASS floorplan-bad, 171 s
    8 passed, 0 failed

The floorplan-bad step ran the eleven cases of the floorplan check's
bad-input test. A first try, started with the whole environment emptied
rather than HOME alone, lost the variables of the tool installation and
failed at synthesis; it says nothing about the project. The commits after
8fda862 (bc047df and the records) change no file that CI runs other than
the hand-off check's bad-input test, which CI does not run.

The same CI ran again in an empty clone of commit 1d0178f, the run
records' commit, with HOME an empty folder, and passed 8 of 8 (function
729 s, early 289 s, floorplan-bad 177 s). The last commit, 109a775, changes
only the README.
