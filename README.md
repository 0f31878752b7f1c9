# Kluang-IFC

Kluang-IFC is the inner-flow classifier of one ingress slice of a WLAN
controller switch. It takes the 128-byte header window of a decrypted,
decapsulated CAPWAP frame in two beats, rebuilds the 802.3 header, parses to
the TCP or UDP ports, looks the flow up in a six-way hashed table of 3,072
entries with SEC-DED, and sends DSCP and user priority to the ingress
pipeline over a credit link. Misses go to the slow path, which installs
flows through an insert queue. The slice is one flat level, `kluang_ifc`,
in ASAP7 at 1.0625 GHz (941 ps), with 15 SRAM macros and 44,960 standard
cells after synthesis of the frozen RTL, 208 of them register clock gates
(release 1.0: 61,716 and no register gates). Release 1.2 adds four cells
to the routed layouts by ECO.

![Routed base layout](doc/images/kluang_ifc_routed.png)

The picture is the routed base layout of release 1.2 (run 62, signed off
in run 64), drawn by flow/final_picture.tcl and reduced in size. The twelve
flow-table macros stand in two rows of six columns, paired across three
channels. The insert-queue, application-class and marking macros sit in the
west band. North is up.

## Release 1.4

Release 1.4 changes the testbench alone. The insert hand-over case now
also deletes a second idle flow of the set around a hit on the first, and
checks by raw reads that the delete clears its own way and that the hit's
write-back keeps its own way and word. A one-line fault in the insert
engine's load of the write word (Kluang-IFC testbench, Faults outside the
mutant draw) passed every test before, and fails this case in the
simulator and in sign-off's bench check. The RTL, the ECO, the layouts and
their sign-off configurations are release 1.2's;
eco/ecc_inject_written.patch carries the same change of the patched
testbench copy. Release 1.4 is commit db0c6f8. `make release` in an empty
clone of it (run 73) rebuilt release 1.2's DEFs and ended SIGNOFF PASS for
both outlines under the release bars with 30 checks, the bench 16 of 16
with the new trials, `release: 6 passed, 0 failed`, and CI passed 8 of 8
there (run 72). The record is runs/release_1_4.rst. To build release 1.4
again: clone the repository into an empty folder, `git checkout db0c6f8`,
and `make release`.

## Release 1.3

Release 1.3 changes the interface document alone. After a register-port
reset, the register access times hold for a request first sampled at the
fourth edge at which `reg_rst_n` is sampled high or later, and an earlier
request is acknowledged no later than such a request (Kluang-IFC
interface, Register port). The RTL, the ECO, the layouts and their
sign-off are release 1.2's. Release 1.3 is commit 8611dcf. `make release`
in an empty clone of it (run 71) rebuilt release 1.2's DEFs and ended
SIGNOFF PASS for both outlines under the release bars with 30 checks,
`release: 6 passed, 0 failed`, and CI passed 8 of 8 there (run 70). The
record is runs/release_1_3.rst. To build release 1.3 again: clone the
repository into an empty folder, `git checkout 8611dcf`, and `make
release`.

## Release 1.2

Release 1.2 mends one rule of the register port and times `scan_en` in
sign-off, on release 1.1's layouts:

- An `ECC_INJECT` write that the core performed in the cycle before an
  insert decision was cleared by that decision without being applied, so
  no word took its flips. A decision now clears the two flip enables only
  when no such write came in the cycle before (Kluang-IFC interface,
  Register map, ECC_INJECT). The mend is an ECO on the routed databases:
  rtl/ keeps the frozen RTL, eco/ecc_inject_written.patch holds the RTL
  change and the testbench's new `inject_stream` test, and
  flow/eco_inject.tcl adds one register and three gates to each outline's
  layout and routes the 12 nets that changed (Kluang-IFC specification,
  Release 1.2 ECO). Synthesized afresh, the mended RTL gave a new netlist
  that did not route (runs 60 and 61).
- The shift mode leaves `scan_en` free, so sign-off times its switch at
  the scan enables of all 14,961 registers and the test enables of all
  223 clock gates, on both clocks, at SS and FF.
- The interface, specification, integration notes and design review
  were corrected where they were false and completed where a reader
  could not settle a point.

Both outlines were signed off again with `make signoff
SIGNOFF_FLAGS=--record`: the base in run 64 and the narrow outline in run
65, each SIGNOFF PASS with 29 checks, and the own checks passed 9 of 9
for each. The ECO's configurations signoff/kluang_ifc_eco.toml and
signoff/kluang_ifc_narrow_eco.toml judge the ECO's layouts against the
patched sources, with the same limits and a `[frozen]` table that held
placement, pins and outline to release 1.1's layouts (4 cells added, none
moved, removed or resized). Run 67 built the hand-off views of both ECO
layouts, and `make check-handoff` passed on them (1,518 ports per outline
and corner, worst +1.59 ps base and +1.60 ps narrow, both abstracts on
release 1.0's pin lists) with its bad-input test 13 of 13. The record is
runs/release_1_2.rst. CI passed 8 of 8 in empty clones of commits 8328696
(run 66) and ba4f34a (run 69).

Release 1.2 is commit ba4f34a. `make release` in an empty clone of it
(run 68) built both frozen layouts and the ECO on them, and ended SIGNOFF
PASS for each outline under the release bars with 30 checks (the lock
compared, the record met 17 of 17, the goals 8 of 8 and 9 of 9 with the
ECO's own), the own checks 9 of 9 for each, both hand-off builds, the
hand-off check and its bad-input test: `release: 6 passed, 0 failed`. Its
routed DEFs are identical to runs 64 and 65. To build release 1.2 again:
clone the repository into an empty folder, `git checkout ba4f34a`, and
`make release`.

## Release 1.1

Release 1.1 recovers the power of the register clocks at the same
function, rate, latency, ports, pins and outlines, with the RTL frozen.
Synthesis turns the load enables of register banks into 208 LVT clock
gates for 11,639 of the 14,960 registers, proved equal to the frozen RTL,
and one more M5 strap pair feeds the west end of channel C (Kluang-IFC
specification, sections Power and Register clock gating, and the design
review's Release 1.1 review). Release 1.1 is commit 3130b13 (tag `v1.1`
where tags are kept). `make release` in an empty clone of it (runs 56 and
57) ended SIGNOFF PASS for both outlines under the release bars, with the
101.0 mW power goal in (94.5 mW), the own checks 9 of 9 and the hand-off
check passed (runs/release_1_1.rst). To build it again: clone the
repository into an empty folder, `git checkout 3130b13`, and `make
release`.

## Release 1.0

Release 1.0 is commit 0bb3320 (tag `v1.0` where tags are kept). `make
release` in an empty clone of it (run 32) built both outlines from
synthesis to GDS and ended SIGNOFF PASS for each under the sign-off
command's release bars, with nothing open, and the project's own checks
passed (runs/release_1_0.rst). To build it again, clone the repository
into an empty folder, `git checkout 0bb3320`, and `make release`.

## Targets and results

Release 1.1's figures come from the sign-off runs of its base outline (run
48) and narrow outline (run 55), which its release runs met with identical
layouts. Release 1.2's come from runs 64 and 65 on the ECO's layouts. The
own checks and the hand-off figures come from the same runs, except where a
cell names another. Figures that touch the SRAMs rest on their typical-only
Liberty views with a 10% derate, so they are estimates.

| Target | Specification | Release 1.1 base (run 48) | Release 1.1 narrow (run 55) | Release 1.2 base (run 64) | Release 1.2 narrow (run 65) |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, setup slack ≥ 0 | +4.0 ps, TNS 0 | +31.4 ps, TNS 0 | +4.0 ps, TNS 0 | +31.4 ps, TNS 0 |
| Hold, 8 ps uncertainty | slack ≥ 0 at SS and FF, both modes | +8.8 ps | +9.0 ps | +8.8 ps | +9.0 ps |
| `scan_en` to every scan enable and gate test enable, shift mode | slack ≥ 0 at SS and FF | not timed | not timed | 15,184 endpoints, setup +5,227 ps at SS, hold +42.3 ps at FF | 15,184 endpoints, setup +5,242 ps at SS, hold +40.3 ps at FF |
| Header rate | one header every two cycles (500 per 1000 cycles) | 500 per 1000 cycles | 500 per 1000 cycles | 500 per 1000 cycles | 500 per 1000 cycles |
| First header beat to result | at most 16 cycles | 14 | 14 | 14 | 14 |
| Size at `WAYS` = 6 | about 62,000 cells, as measured (ceiling 106,000) | 44,960 after synthesis (208 clock gates), 75,367 placed | 44,960 after synthesis, 77,942 placed | 44,960 after synthesis of the frozen RTL, 75,371 placed (4 added by ECO) | 44,960 after synthesis of the frozen RTL, 77,946 placed (4 added by ECO) |
| Die area | at most 65,707 um2 base, 61,628 um2 narrow | 65,707 um2 (314.010 x 209.250 um) | 61,627 um2 (294.516 x 209.250 um) | 65,707 um2 | 61,627 um2 |
| SLVT share | at most 25% of cells | 0% (LVT, and 15 RVT macro clock gates) | 0% | 0% | 0% |
| Utilization of the area that macros and halos leave free | 46% base, 55% narrow | 45.2% (11,906 um2 on 26,329 um2) | 54.2% (12,069 um2 on 22,250 um2) | 45.2% (11,907 um2 on 26,329 um2) | 54.2% (12,070 um2 on 22,250 um2) |
| Workload power (sign-off, typical corner) | at most 101.0 mW from release 1.1 | 94.5 mW | 94.5 mW | 94.5 mW | 94.5 mW |
| Static IR drop, from the block's pins | under 2% per rail | 1.54% on VDD, at 94.5 mW | 1.05% on VDD, 1.05% on VSS | 1.54% on VDD, 1.34% on VSS | 1.05% on VDD, 1.05% on VSS |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Kept edges | west, north and south pins identical, east order and layers kept | release 1.0's pins, 1,693 of 1,693 identical to its list | release 1.0's narrow pins, 1,693 of 1,693 identical to its list | pins unchanged from release 1.1 (frozen check) | pins unchanged from release 1.1 (frozen check); 1,175 kept, 516 east in order and layers |
| Testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 12 of 12 runs; 29 of 30 and 18 of 20; 99.4% lines, 99.2% branches | same RTL and bench | 12 of 12 runs of the patched bench; 29 of 30 and 18 of 20; 99.4% lines, 99.2% branches | same sources |
| Gate-level bench on the routed netlist | every run passes | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs |
| Hand-off views read by a one-instance top | every port within 1 ps or 1% | 1,518 ports at SS and FF, worst +1.59 ps (run 56) | 1,518 ports at SS and FF, worst +1.60 ps (run 56) | 1,518 ports at SS and FF, worst +1.59 ps (run 67) | 1,518 ports at SS and FF, worst +1.60 ps (run 67) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the record renewed, and under the release bars in run 57; own checks 9 of 9 | SIGNOFF PASS with the record renewed, and under the release bars in run 57; own checks 9 of 9 | SIGNOFF PASS with the record written, 29 checks, and under the release bars in run 68 (30 checks); own checks 9 of 9 | SIGNOFF PASS with the record written, 29 checks, and under the release bars in run 68 (30 checks); own checks 9 of 9 |

## Closed and open

Closed: the specification, interface, integration notes and design
review, with the second review's five cases (doc/); Murphi models of the
flow-table protocol (formal/); the RTL at full size, frozen (rtl/); the
testbench, reference model and directed tests of every review case and of
every surviving mutant (tb/); constraints by mode (constraints/);
synthesis, the fixed floorplan, power grid, scan, placement, clock trees,
routing, the ECO stage, GDS and hand-off views for both outlines (flow/,
tools/); the hand-off check; CI; `make signoff` and `make release` from a
clean checkout. For release 1.1: release 1.0's power account and the
gating estimate, the registers kept from release 1.0's timing (DR-17),
register clock gates by synthesis proved equal to the frozen RTL, the
test enables on `scan_en` with their check, the channel C pair (runs 33
and 34), release 1.0's pin lists and their check, and both outlines'
sign-off with the power goal (runs 48 and 55). For release 1.2: the
ECC_INJECT mend as an ECO with its test (eco/, flow/eco_inject.tcl),
`scan_en` timed in the shift mode, the corrected documents, and both
outlines' sign-off of the ECO's layouts (runs 64 and 65), with tb/pending
empty. For release 1.4: the test for the insert engine's write-word load
(a delete that finds its key, against a handed-over hit).

Release 1.2 also carries the own checks that were tightened after release
1.1 (commits 2ef590d to bc047df). `make test-equiv` fails when the proof
ends without an answer. `make sim` wants a clean exit from the simulator.
The flow checks fail on any timing warning and read the shift mode's
constraints. The SLVT check fails on a cut DEF or netlist, and the scan
trace counts the asynchronous flop as a register. The hand-off check holds
the untimed ports to a list (tests/cases/handoff_untimed_ports.txt) and
reads each DEF pin's direction afresh. The kept-edges rule fails on a base
pin missing from the narrow outline, and the floorplan check wants the 15
macros and 1,691 signal pins, with a bad-input case for each of its eleven
rules. `make release` ends with the hand-off check's bad-input test.

Open:

- The two outlines' layout flows now differ more than in release 1.0. The
  narrow outline's clock tree has no double-spacing rule, and its ECO
  reads the port budgets on the extracted wires and repairs slew there
  (runs 51 to 55). The base keeps the rule and its ECO as they were, since
  it signed off with them in run 48; its ECO picks the port budgets'
  reference register before extraction.
- The gated clock tree has 52 to 54 mm of wire against release 1.0's
  20 mm, most of it below the gates, because the banks of one enable
  spread over the die. The tree builder made no gate copies when let
  (run 50).
- Release 1.1 builds the clock tree in one call, in which the builder
  builds the subtree behind each gate with the tree above and counts its
  delay as the gate pin's insertion delay. Building the subtrees first,
  as the plan describes, gave an 18-level tree and -127 ps (run 39), so it
  was dropped.
- Margins stay thin in the base outline: setup +4.0 ps and hold +8.8 ps
  in releases 1.1 and 1.2. Its worst drop, 1.54% on VDD, is at the west
  end of the east band, which has an extra M5 pair only in the narrow
  outline.
- Release 1.2's layouts are release 1.1's with the ECO. A fresh synthesis
  of the mended RTL changed hundreds of cells, and its base layout left
  2,185 router violations around the south end of channel B (run 60), or
  2,077 with the narrow outline's routing measures (run 61). A later RTL
  change that cannot be made as an ECO has to close the layout again.
- The frozen configurations (signoff/kluang_ifc.toml and
  signoff/kluang_ifc_narrow.toml) still judge release 1.1's layouts and
  sources, whose RTL has the ECC_INJECT fault and whose testbench lacks
  the `inject_stream` test. `make signoff` and CI run the ECO's
  configurations.
- The ECO script finds the four frozen gates that it connects to by the
  numbers that synthesis gave them and checks only their kind. The
  sign-off command's equiv check (against the patched synthesis) and rtl
  check (against the patched RTL) prove the result; the rtl check rests on
  20,000 random cycles for 1,557 of its 49,290 compare points. `make
  equiv` proves only the frozen placed netlist against the frozen RTL.
- The `inject_stream` test places its `ECC_INJECT` writes by timing
  alone. Only `make sim`, which compiles the insert probe in, shows which
  offsets from a decision were met; sign-off's bench runs without it. The
  model accepts the flips in any command not known to be done at the
  write's request.
- The layout constraints do not repair `scan_en` to the `reg_clk`
  registers or setup to the gates' test enables. Only the shift mode of
  sign-off times them, where run 64 found +107.7 ps or more of hold.
- `make test-equiv` runs outside CI. It passes only when the proof of a
  netlist with one gate enable tied low finds the difference (exit 1), as
  it did on the final netlist's placement at commits 344c3d6 and 1d10b6d;
  on run 41's netlist that proof had ended without an answer (exit 2),
  which the test now counts as a failure.
- Release 1.0's port strips held no register, because the scan swap
  replaced them after they were collected. Release 1.1 removes the strips
  (held, they overflowed routing) and holds only the reset synchronizers'
  first stages beside their pins.
- The base's routing stage leaves 63 violations at the pin edge of way 5's
  macros, which the ECO stage's routing clears. Way 5's read logic is
  placed in the sparse east band, so its buses cross the macro. Two fixes
  in placement cost 56 to 79 ps of setup and were dropped (runs 24 and 25,
  run record Way 5's read logic in the east band).
- The narrow outline buys speed with area at a higher repair price. In
  release 1.0 its ECO gave the spare slack back by sizing cells down;
  release 1.1 drops that pass (run 51), and its setup margin is +31.4 ps.
  Its east pins are spread over 100 um of the edge, so they no longer
  stand at the base's heights.
- Three surviving mutants of the sign-off draw (17, 92 and 110 in the
  patched sources' draw, 111 in the frozen one) that no legal input
  reaches. Each has a directed attempt in the testbench, and
  tb/README.rst gives the attempt and the reason.
- No chip top has used the views yet. `make check-handoff` reads them with
  a one-instance top. The top must derate the block's instance and bound
  the two reset wires itself (Kluang-IFC integration notes).
- The testbench's twelve runs took 31.5 s of RTL simulation together in
  run 64, near the 40 s guide, and no run shows what the register port's
  `armed` level adds.
- Some own checks judge whatever stands in build/. The scan shift
  simulation, the four-state reset check of the gates and the SLVT check
  do not depend on the final netlist or DEF in the Makefile, so run alone
  after a layout change they read the layout that was there. `make
  signoff` runs them after the layout, so its record is not affected.
- `make timing-lists` finds the ECO's useful-skew buffers by name. A
  layout whose buffers were named otherwise would give an empty list,
  which the script reports as a count but does not fail.
- `make test-power-by-unit` cuts the per-instance power table at 20 MB,
  so it tests nothing on a table smaller than that.
- Flat timing across a hierarchy does not apply: the slice is one flat
  level.

## RTL freeze

The RTL is frozen at commit 046c504, which carries every RTL change that
runs 7 to 9 and the second design review called for. An RTL change after it
needs a reason from a report, a review or a failing test, and lands in a
commit of its own that names it. The outline was fixed with it: a base core
of 314.010 um by 209.250 um (die equal to core), and a narrow core of
294.516 um by 209.250 um, which is the base less a strip of 19.494 um on its
east edge. The floorplan takes these figures as given and prints the
utilization that a netlist gives in them, and the floorplan check fails on
any other die. The derivation is in the Kluang-IFC specification, section
Outline. Release 1.2 leaves rtl/ as it is and carries its RTL change in
eco/ecc_inject_written.patch, which make applies to a copy of the sources.

## Hand-off views

The views of both outlines are built from the signed-off layouts of the
ECO:

    make signoff
    make signoff OUTLINE=narrow
    make eco-handoff
    make eco-handoff OUTLINE=narrow
    make check-handoff

`make release` runs the same sequence under the release bars. The views
are GDS, abstract LEF, routed netlist, and for the SS and FF corners SPEF,
SDC and a Liberty timing model, each corner written in a session of its
own. The Kluang-IFC integration notes (doc/integration.rst) list each file
with the run that made it, what it was compared with, and what the top
must do that the views cannot carry.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) of the ECO's base configuration on the patched sources,
the patched bench in the four-state simulator, the flow through global
placement with its checks and their bad-input test, the equivalence of the
placed netlist with the RTL, the sign-off command's early run on the placed
DEF, and the floorplan and scan check with its bad-input test. It ends with
a line `N passed, N failed`. A simulator run passes only when the simulator
exits cleanly and the bench ends with BENCH PASS, so a failed assertion in
the RTL fails it. The flow's checks fail on any timing warning in their
logs, read the shift mode's constraints as well, and want all 15 macros.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the SS corner into build/synth/ (`WAYS=7` for the seven-way count) |
| `make floorplan`, `make place` | floorplan, power grid, scan, placement into build/flow/ |
| `make cts`, `make global_route`, `make route` | clock trees, global routing, detailed routing, each with its reports at both corners |
| `make eco` | repair on the extracted routes, useful skew for the last misses, routing of what changed |
| `make finish` | fill, the final database, DEF, netlist, GDS and a picture |
| `make eco-layout` | the frozen layout, then the release 1.2 ECO on it in build/eco/flow/ (build/eco/narrow/ with `OUTLINE=narrow`), with the patched sources in build/eco/src/ and their synthesis in build/eco/synth/ |
| `make eco-sim`, `make eco-handoff` | the bench runs of the patched sources in the simulator, and the hand-off views of the ECO's layout |
| `make signoff` | everything above from a clean checkout, ECO included, the sign-off command on the ECO's configuration and the project's own checks on its layout (`SIGNOFF_FLAGS=--record` renews the run's rows of runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `OUTLINE=narrow` | with any layout target, the narrow outline in build/narrow/, built from the base layout's pins (`make signoff OUTLINE=narrow` builds the base layout first) |
| `make handoff` | hand-off views of the frozen layout in build/flow/handoff/ (build/narrow/handoff/ with `OUTLINE=narrow`; `make eco-handoff` writes release 1.2's under build/eco/): abstract LEF, and for each corner the signed-off SDC, SPEF and a Liberty timing model, with copies of the netlist and GDS |
| `make check-handoff` | both outlines' views read by a one-instance top and compared port by port with the routed blocks, and the abstracts held to the DEFs, the kept edges and release 1.0's pin lists in tests/cases/ (`make test-check-handoff` breaks copies, `make pin-lists PIN_RUN=N` writes the lists from a release run's DEFs) |
| `make release` | from an empty clone: both sign-offs under the release bars, both hand-off builds, the hand-off check and its bad-input test, timed in build/release.txt |
| `make cells-by-unit` | standard cells, area, clock gates and gated registers of the synthesized netlist by unit (`make test-cells-by-unit` breaks a copy) |
| `make ir-map` | a drop map from a sign-off run's IR reports (`IR_MAP` names the picture) |
| `make readme-picture` | the README's picture from the routed base layout |
| `make own-checks` | scan shift through every chain, four-state reset check, SLVT share, floorplan rules on the placed and routed design, each with its bad-input test |
| `make sim` | every bench run and the white-box aging run in the four-state simulator, each passing on a clean exit and BENCH PASS |
| `make test-ci-verdict` | the flow checks' verdict on broken copies of their reports and logs |
| `make picture` | the placed layout as a PNG |
| `make equiv` | equivalence of the placed netlist and the RTL, with the hints of synthesis |
| `make test-equiv` | the same proof on a copy with one clock gate's enable tied low, which must end with a difference found; no answer fails it too (about five minutes, outside CI) |
| `make timing-lists` | the registers kept on the free-running clock, from a signed-off layout's timing (`SIGNOFF_DIR`, `TIMING_SOURCE`) |
| `make enable-paths` | the worst clock-gating checks at the 223 gate enables of a sign-off run (`SIGNOFF_DIR`), and that every enable is timed at SS and FF (`make test-enable-paths` drops one) |
| `make load-rates`, `make power-by-unit` | each clock gate's load rate in the workload on a gate netlist, and a sign-off run's power by unit with the gating estimate |
| `make check-floorplan` | floorplan, pin, macro, scan and layer rules on the placed design |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

A stage runs again only when the content of its inputs changes. build/ may
be a link to a cache folder; nothing under it is committed.

## Required tools

- The sign-off command `signoff` (version 1.6d was used). Only its
  SIGNOFF PASS signs the design off. Release 1.2 is judged by
  signoff/kluang_ifc_eco.toml and signoff/kluang_ifc_narrow_eco.toml,
  which include the locked limits in signoff/kluang_ifc.limits.toml (and
  signoff/kluang_ifc_narrow.limits.toml) and the settings shared with the
  frozen configurations (signoff/kluang_ifc_common.toml);
  signoff/kluang_ifc.toml and signoff/kluang_ifc_narrow.toml judge the
  frozen layouts of release 1.1. A release compares its main
  figures with runs/signoff.csv, which `SIGNOFF_FLAGS=--record` renews in
  a run of its own.
- Synthesis, the router, the simulator and the equivalence checker: their
  names, versions and options are in [tools/README.rst](tools/README.rst).
- OpenROAD, KLayout, Verilator and Python 3 with docutils, from the machine
  or its packages. `.ci/run` installs the Debian packages it needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the four SRAM macros |
| tb/, tests/cases/ | testbench, reference model and test inputs of the frozen RTL, and tb/pending, the list of open sign-off items (the lock holds the limits, tests/cases/directed_frames.hex and the pending rows allowed) |
| eco/ | the release 1.2 patch of RTL and testbench, applied to a copy of the sources |
| formal/ | Murphi models of the flow-table protocol |
| constraints/ | SDC for the `func` and `shift` modes, the layout and the timing model |
| flow/ | layout scripts, stage by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and locked limits |
| runs/ | the runs table and a record of each run that decided something |
| tools/ | everything that names the four proprietary tools |
