Runs
====

One row for each run that decided something. WNS, TNS and hold are at the
SS corner for setup and the stated corner for hold, in ps. Area is the
standard-cell area in um2 (macros excluded). Overflow is the global
router's count. Records of the runs are beside this page.

===  ==========  =========  ==================  =======  ======  ======  ========  =====  =======  ======================
No.  Date        Commit     Stage reached       WNS      TNS     Hold    Overflow  DRC    Area     Record
===  ==========  =========  ==================  =======  ======  ======  ========  =====  =======  ======================
1    2026-12-19  41689f7    synthesis, 6 ways   +2 est.  0       n/a     n/a       n/a    8,521    trial_synthesis.rst
2    2026-12-19  41689f7    synthesis, 7 ways   +9 est.  0       n/a     n/a       n/a    8,862    trial_synthesis.rst
3    2026-12-19  before     placement           -2.3     -2.3    +4.5    0         n/a    n/r      first_placement.rst
                 6380152
4    2026-12-19  1489273    placement           +29.0    0       +4.9    0         n/a    11,102   first_placement.rst
5    2026-12-20  b0b15ff    placement           +59.1    0       +77.2   n/r       n/a    11,158   placement_after_fixes.rst
6    2026-12-20  before     routed, trial       -31.2    -532.2  +8.0    0         255    n/r      first_full_pass.rst
                 d448991
7    2026-12-20  6ecc158    sign-off            -18.7    -75.8   -1.5    3 tracks  19, 2  11,741   first_full_pass.rst
8    2026-12-20  6e688ad    routed, trial       n/r      n/r     n/r     0         0, 0   n/r      rebuilt_layout.rst
9    2026-12-20  9afac5f    sign-off, stopped   -2.9     -7.8    met     0         0, 0   12,238   rebuilt_layout.rst
10   2026-12-20  trial      global route        -89.6    -93232  +8.0    0         n/a    n/r      rebuilt_layout.rst
11   2026-12-20  trial      ECO                 -2.1     -2.1    +9.1    n/a       41     n/r      rebuilt_layout.rst
12   2026-12-20  c523b40    sign-off, PASS      +1.1     0       +8.8    0         0, 0   12,241   rebuilt_layout.rst
13   2026-12-20  d01b68d    sign-off, PASS      +1.1     0       +8.8    0         0, 0   12,241   rebuilt_layout.rst
14   2026-12-20  trial      narrow, ECO         -37.9    -1,384  +9.9    0         0      12,199   narrow_outline.rst
15   2026-12-20  trial      narrow, ECO         +18.0    0       +9.2    0         0      12,299   narrow_outline.rst
16   2026-12-20  40b662c    narrow, ECO         +18.0    0       +9.2    0         0      12,299   narrow_outline.rst
17   2026-12-20  40b662c    narrow sign-off,    +16.8    0       +6.1    0         0, 0   12,299   narrow_outline.rst
                            FAIL (IR)
18   2026-12-20  trial      narrow, ECO         +0.8     0       +9.7    0         0      12,525   narrow_outline.rst
19   2026-12-20  trial      narrow, ECO         +8.3     0       +9.7    0         0      12,517   narrow_outline.rst
20   2026-12-20  trial      narrow, ECO         +10.5    0       +6.2    0         0      12,475   narrow_outline.rst
21   2026-12-20  trial      narrow, ECO         +8.4     0       +5.6    0         0      12,294   narrow_outline.rst
22   2026-12-20  9697e2f    narrow, ECO         +16.8    0       +10.1   0         0      12,457   narrow_outline.rst
23   2026-12-20  9697e2f    narrow sign-off,    +17.4    0       +9.7    0         0, 0   12,457   narrow_outline.rst
                            PASS
24   2026-12-20  trial      placement           -147.4   -20359  n/r     n/r       n/a    n/r      way5_read_logic.rst
25   2026-12-20  trial      global route        -96.7    -18199  n/r     n/r       n/a    n/r      way5_read_logic.rst
26   2026-12-20  b933876    sign-off, PASS      +1.1     0       +8.8    0         0, 0   12,241   rebuilt_layout.rst
27   2026-12-20  trial      narrow, ECO         -4.2     -8.2    +10.1   0         0      12,209   narrow_outline.rst
28   2026-12-20  trial      narrow, ECO         +0.8     0       +10.1   0         0      12,212   narrow_outline.rst
29   2026-12-20  f4fbc30    narrow, sign-off    +6.6     0       +9.6    0         0      12,218   narrow_outline.rst
                            parts
30   2026-12-20  423c0d2    release, ERROR      n/a      n/a     n/a     0         n/a    n/r      release_1_0.rst
31   2026-12-20  423c0d2    narrow sign-off,    +6.6     0       +9.6    0         0, 0   12,218   release_1_0.rst
                            PASS, record
32   2026-12-20  0bb3320    release, base       +1.1     0       +8.8    0         0, 0   12,241   release_1_0.rst
                            PASS
32   2026-12-20  0bb3320    release, narrow     +6.6     0       +9.6    0         0, 0   12,218   release_1_0.rst
                            PASS
33   2026-12-21  4c50668    base, grid, power   +1.0     0       +10.0   0         0      12,151   grid_pair.rst
                            and IR PASS
34   2026-12-21  4c50668    narrow, grid,       +8.9     0       +10.0   0         0      12,290   grid_pair.rst
                            power and IR PASS
35   2026-12-21  trial      clock tree          -73.2    -1,854  n/r     n/r       n/a    n/r      register_clock_gating.rst
36   2026-12-21  trial      clock tree          -28.5    -196    n/r     n/r       n/a    n/r      register_clock_gating.rst
37   2026-12-21  trial      clock tree          -94.0    -2,624  n/r     n/r       n/a    n/r      register_clock_gating.rst
38   2026-12-21  trial      clock tree          -1.5     -1.5    n/r     n/r       n/a    n/r      register_clock_gating.rst
39   2026-12-21  trial      clock tree          -126.6   -6,112  n/r     n/r       n/a    n/r      register_clock_gating.rst
40   2026-12-21  trial      clock tree          -64.4    -1,681  +5.3    n/r       n/a    n/r      register_clock_gating.rst
41   2026-12-21  28c1fb3    GDS, sign-off       +20.8    0       +9.9    n/r       0      n/r      register_clock_gating.rst
                            parts PASS
42   2026-12-21  trial      global route,       -97.3    n/r     +5.4    n/r       n/a    n/r      register_clock_gating.rst
                            stopped
43   2026-12-21  trial      routed, stopped     n/r      n/r     n/r     n/r       3,239  n/r      register_clock_gating.rst
44   2026-12-21  trial      clock tree          -1.1     -1.1    n/r     n/r       n/a    n/r      register_clock_gating.rst
45   2026-12-21  trial      clock tree          +2.5     0       +5.1    n/r       n/a    n/r      register_clock_gating.rst
46   2026-12-21  trial      ECO, stopped        n/r      n/r     n/r     n/r       2,237  n/r      register_clock_gating.rst
47   2026-12-21  e96fc38    GDS                 +7.0     0       +8.6    0         0      n/r      register_clock_gating.rst
48   2026-12-21  e96fc38    sign-off, PASS,     +4.0     0       +8.8    0         0, 0   11,658   register_clock_gating.rst
                            record
49   2026-12-21  e96fc38    narrow, GDS         -22.7    -2,509  +9.1    n/r       110    n/r      register_clock_gating.rst
50   2026-12-21  trial      narrow, global      -5.8     n/r     n/r     0         n/a    n/r      narrow_closure.rst
                            route
51   2026-12-21  trial      narrow, routed,     +23.1    0       n/r     0         0      n/r      narrow_closure.rst
                            ECO stopped
52   2026-12-21  trial      narrow, global      -85.6    n/r     n/r     0         n/a    n/r      narrow_closure.rst
                            route
53   2026-12-21  trial      narrow, ECO         +14.0    0       n/r     n/r       0      n/r      narrow_closure.rst
54   2026-12-21  eb87ed8    narrow, sign-off    +13.9    0       +9.2    0         0      n/r      narrow_closure.rst
                            FAIL, stopped
55   2026-12-21  5bb68ea    narrow, sign-off    +31.4    0       +9.0    0         0, 0   11,833   narrow_closure.rst
                            PASS, record
56   2026-12-21  3130b13    release, both       +4.0,    0       +8.8,   0         0, 0   11,658,  release_1_1.rst
                            outlines, PASS      +31.4            +9.0                     11,833
57   2026-12-21  3130b13    release, both       +4.0,    0       +8.8,   0         0, 0   11,658,  release_1_1.rst
                            outlines, PASS,     +31.4            +9.0                     11,833
                            lock compared
58   2026-12-21  8fda862    CI, 8 of 8 steps    n/a      n/a     n/a     n/a       n/a    n/a      release_1_1.rst
59   2026-12-22  94e3d0b    timing checks,      +4.0     0       +8.8    n/a       n/a    n/r      release_1_2.rst
                            scan_en timed
60   2026-12-22  trial      ECO stage, stopped  -27.7    -457    +2.8    0         670    n/r      release_1_2.rst
61   2026-12-22  trial      ECO stage, stopped  -127.4   -1,615  +4.0    0         646    n/r      release_1_2.rst
62   2026-12-22  1dd50f2    base, ECO           +7.0     0       +8.6    n/a       0      n/r      release_1_2.rst
63   2026-12-22  1dd50f2    narrow, ECO         +25.2    0       +9.2    n/a       0      n/r      release_1_2.rst
64   2026-12-22  1dd50f2    base sign-off,      +4.0     0       +8.8    0         0, 0   11,659   release_1_2.rst
                            PASS, record
65   2026-12-22  917a008    narrow sign-off,    +31.4    0       +9.0    0         0, 0   11,833   release_1_2.rst
                            PASS, record
66   2026-12-22  8328696    CI, 8 of 8 steps    n/a      n/a     n/a     n/a       n/a    n/a      release_1_2.rst
67   2026-12-22  02873b4    hand-off views and  n/a      n/a     n/a     n/a       n/a    n/a      release_1_2.rst
                            check, both PASS
68   2026-12-22  ba4f34a    release, both       +4.0,    0       +8.8,   0         0, 0   11,659,  release_1_2.rst
                            outlines, PASS      +31.4            +9.0                     11,833
69   2026-12-22  ba4f34a    CI, 8 of 8 steps    n/a      n/a     n/a     n/a       n/a    n/a      release_1_2.rst
70   2026-12-22  8611dcf    CI, 8 of 8 steps    n/a      n/a     n/a     n/a       n/a    n/a      release_1_3.rst
71   2026-12-22  8611dcf    release, both       +4.0,    0       +8.8,   0         0, 0   11,659,  release_1_3.rst
                            outlines, PASS      +31.4            +9.0                     11,833
72   2026-12-23  db0c6f8    CI, 8 of 8 steps    n/a      n/a     n/a     n/a       n/a    n/a      release_1_4.rst
73   2026-12-23  db0c6f8    release, both       +4.0,    0       +8.8,   0         0, 0   11,659,  release_1_4.rst
                            outlines, PASS      +31.4            +9.0                     11,833
===  ==========  =========  ==================  =======  ======  ======  ========  =====  =======  ======================

Run 8 routed run 7's RTL (commit e13e1bf) with the layout scripts of
commit 6e688ad, to test the layout fixes before the new RTL landed; its
timing was not usable (see its record). Run 9 is the clean build of commit
9afac5f; its sign-off run was stopped after 26 checks, once the bench had
been found to break the command's rules, and its setup and hold figures are
sign-off's. Run 10 tried a wider east channel on run 9's netlist, and run
11 a stronger ECO repair on run 9's routed database; both were dropped.
Run 12 is the clean build with the ECO's useful skew, signed off. Run 13
built the same layout again in one pass from an empty clone, and signed
it off with the same figures. Runs 14 to 23 are the narrow outline (55%), whose
utilization is taken over its own free area of 22,250 um2. Runs 14, 15 and
18 to 21 were trials in scratch folders. Runs 17 and 23 are clean builds of
``make signoff OUTLINE=narrow``, whose setup and hold figures are
sign-off's. The other narrow figures come from the layout's own reports,
hold at FF. Runs 9
and later count tap cells in the area. runs/signoff.csv holds run 12's
main figures as the sign-off command wrote them (``--record``), for later
runs to be compared against.

Runs 24 and 25 held the read logic of ways 4 and 5 to channel C during
global placement, on run 13's netlist and floorplan in scratch folders,
and were dropped. Their figures come from the layout's own reports.
Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` of the base in an empty
clone of commit b933876, the first under the outline goals and with the
outline fixed in the floorplan. Its layout is identical to run 13's and
so are its figures. Runs 27 to 29 ran the narrow outline's ECO and
finishing stages again from run 23's routed database, to recover area.
Run 29's setup and hold figures come from the sign-off command's timing
checks alone.

Run 30 was the first release attempt, which the sign-off command refused
because a release may not write the record. Run 31 wrote the narrow
outline's record in run 30's clone. Run 32 is release 1.0, both outlines
from one empty clone of commit 0bb3320 under the release bars, and its
figures are sign-off's.

Runs 35 to 40 are trials of the clock gating at the clock-tree stage of
the base outline, and their figures come from that stage's reports.
Run 41 took run 38's netlist to GDS and through parts of sign-off. Run 42
was a record run of an uncommitted state with the base timing list
alone, stopped at global routing. Runs 43 to 46 tried port strips and the reset synchronizers'
first stages, run 47 is the base layout of the final netlist, run 48 its
sign-off with ``--record``, and run 49 the narrow outline of the same
netlist. Hold is
at FF throughout.

Run 59 ran the sign-off command's timing checks on release 1.1's base
layout with the shift constraints that time ``scan_en``. Runs 60 and 61
built the base outline from a fresh synthesis of the mended RTL (the RTL
of commit 79ee989) and were stopped in the ECO stage, whose figures before
its repair they give; run 61 added the narrow outline's routing measures,
which were not committed.
Runs 62 and 63 are the release 1.2 ECO on the frozen layouts, with the
ECO stage's figures in one two-corner session, and runs 64 and 65 their
sign-off with ``--record``, whose figures are sign-off's. Run 68 is
release 1.2, both outlines from one empty clone of commit ba4f34a under
the release bars. Runs 70 and 71 are release 1.3 and runs 72 and 73
release 1.4, each CI and the release run in empty clones of the release
commit.

Runs 33 and 34 built both outlines from run 32's synthesized netlist
(release 1.0's) with the layout scripts of commit 4c50668 and one more M5
pair at channel C's west end, and ran only the sign-off
command's grid, power and IR checks. Their setup and hold figures come
from the layout's own reports, hold at FF, and their DRC figure is the
router's count alone.

Run 6 was a trial of the clock-tree and routing stages in a scratch copy of
an earlier commit, with the macros moved to the M4 track pitch and
routability-driven placement. It decided the changes of run 7. Its hold
figure is at FF. Run 7's hold figure is the shift mode at FF, and its DRC figure
gives the router's markers, then the deck's. Synthesis areas exclude the macros (36,126 um2 at six ways, 41,712 at
seven). Placed areas include scan multiplexers and tap cells. "est." marks
the synthesis tool's own layout estimate, and "n/r" a figure that the run
did not record.
