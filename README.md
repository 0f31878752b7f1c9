# Kluang-IFC

Kluang-IFC is the inner-flow classifier of one ingress slice of a WLAN
controller switch. It takes the 128-byte header window of a decrypted,
decapsulated CAPWAP frame in two beats, rebuilds the 802.3 header, parses to
the TCP or UDP ports, looks the flow up in a six-way hashed table of 3,072
entries with SEC-DED, and sends DSCP and user priority to the ingress
pipeline over a credit link. Misses go to the slow path, which installs
flows through an insert queue. The slice is one flat level, `kluang_ifc`,
in ASAP7 at 1.0625 GHz (941 ps), with about 61,000 cells and 15 SRAM macros.

![Placed layout](doc/images/kluang_ifc_placed.png)

The picture is the placed design of run 5 (commit b0b15ff), drawn by
`make picture` (flow/picture.tcl) and reduced in size. The twelve
flow-table macros stand in two rows of six columns, paired across three
channels. The insert-queue, application-class and marking macros sit in the
west band. North is up.

**Status: not signed off.** The design has been taken through placement.
Clock trees, routing and the sign-off run are the next work (see Open
items).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, setup slack ≥ 0 | +59.1 ps placed, ideal clocks | run 5, b0b15ff |
| Hold, 8 ps uncertainty | slack ≥ 0 at SS and FF | not judged yet (ideal clocks at placement); FF not run | |
| Header rate | one header every two cycles (500 per 1000 cycles) | 500 per 1000 cycles | bench `test=workload`, b0b15ff |
| First header beat to result | at most 16 cycles | 14 (13 or 14 by slot phase) | every bench run, b0b15ff |
| Size at `WAYS` = 6 | about 50,000 cells (ceiling 106,000) | 61,054 cells, 14,688 registers | run 1, 41689f7 |
| SLVT share | at most 25% of cells | 0% (LVT only) | run 1, 41689f7 |
| Utilization, base outline | 46% of the area that macros and halos leave free | 45.9% placed | run 5, b0b15ff |
| Utilization, narrow outline | 55% | not built yet | |
| Static IR drop | under 2% per rail | not run yet | |
| Signal layers | M1 to M7 | set in the flow; not yet routed | |
| Testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 11 of 11 runs; 28 of 30 and 18 of 20; 98.6% lines, 98.7% branches | sign-off command, b0b15ff |
| Sign-off | SIGNOFF PASS | lock, design, bench, mutants and the early run pass; the other groups not run | make ci, b0b15ff |

Figures marked as placed rest on the typical-only SRAM Liberty views with a
10% derate, so they are estimates.

## Closed and open

Closed: the specification, interface and design review (doc/); Murphi models
of the flow-table protocol, whose two counterexamples were fixed in the
protocol and the RTL (formal/); the RTL at full size (rtl/); the testbench and
reference model (tb/); constraints by mode (constraints/); synthesis,
floorplan, power grid, scan and placement (flow/, tools/); CI.

Open:

- Clock trees, routing, GDS and the whole sign-off run. Checks that need a
  layout have not been run, so no pending list is kept yet. Misses of the
  first whole run will stand in signoff/pending with their figures.
- The outline is to be fixed at RTL freeze from the measured cell area
  after routing. Placement already uses the floorplan's allowance for the
  tree and repair (11,158 um2 placed against 11,134 um2 allowed).
- Known weakness, found by reading the register port and not reached by
  any test: after a register-port reset, a new request could be
  acknowledged by a core still finishing the previous access if the core
  stayed in its wait state for 26 or more core cycles. The longest wait
  seen in the bench was 15 cycles.
- Four surviving mutants that no legal input reaches, with their reasons
  in tb/README.rst.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants), the flow through global placement with its checks, the
equivalence of the placed netlist with the RTL, the sign-off command's early
run on the placed DEF, and the floorplan and scan check with its bad-input
test. It ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at the SS corner into build/synth/ (`WAYS=7` for the seven-way count) |
| `make floorplan`, `make place` | floorplan, power grid, scan, placement into build/flow/ |
| `make picture` | the placed layout as a PNG |
| `make equiv` | equivalence of the placed netlist and the RTL |
| `make check-floorplan` | floorplan, pin, macro, scan and layer rules on the placed design |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |

A stage runs again only when the content of its inputs changes. build/ may
be a link to a cache folder; nothing under it is committed.

## Required tools

- The sign-off command `signoff` (version 1.6d was used). Only its
  SIGNOFF PASS signs the design off. Its configuration is
  signoff/kluang_ifc.toml, which includes the locked limits in
  signoff/kluang_ifc.limits.toml.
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
| tb/, tests/cases/ | testbench, reference model and test inputs |
| formal/ | Murphi models of the flow-table protocol |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout scripts, stage by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | the runs table and a record of each run that decided something |
| tools/ | everything that names the four proprietary tools |
