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

The picture is the placed design of run 7 (commit 6ecc158), drawn by
`make picture` (flow/picture.tcl) and reduced in size. The twelve
flow-table macros stand in two rows of six columns, paired across three
channels. The insert-queue, application-class and marking macros sit in the
west band. North is up. The routed layout of the same run is in
runs/first_full_pass.rst.

**Status: not signed off.** Run 7 took the full design through clock trees,
routing and GDS in the base outline, and one complete sign-off run on it
ended SIGNOFF FAIL with 20 checks passed. Its failing checks are listed in
signoff/pending with their figures (see the run record).

## Targets and results

Sign-off figures come from the extracted layout. Figures that touch the
SRAMs rest on their typical-only Liberty views with a 10% derate, so they are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, setup slack ≥ 0 | -18.7 ps, 5 endpoints (sign-off); +26.4 ps placed | run 7, 6ecc158 |
| Hold, 8 ps uncertainty | slack ≥ 0 at SS and FF | func met at both corners; shift at FF -1.5 ps, one endpoint | run 7, 6ecc158 |
| Header rate | one header every two cycles (500 per 1000 cycles) | 500 per 1000 cycles | bench `test=workload`, 6ecc158 |
| First header beat to result | at most 16 cycles | 14 (13 or 14 by slot phase) | every bench run, 6ecc158 |
| Size at `WAYS` = 6 | about 50,000 cells (ceiling 106,000) | 61,054 cells after synthesis, 79,142 standard cells routed (fill and taps aside) | runs 1 and 7 |
| SLVT share | at most 25% of cells | 0% (79,121 LVT, 21 RVT) | run 7, 6ecc158, `make check-vt` |
| Utilization, base outline | 46% of the area that macros and halos leave free | 45.9% placed before the clock tree; the routed area is in the run record | runs 5 and 7 |
| Utilization, narrow outline | 55% | not built yet | |
| Static IR drop | under 2% per rail | 1.0% (7.0 mV) at 106 mW with the stated macro powers | run 7, 6ecc158 |
| Signal layers | M1 to M7 | M1 to M7, clocks M2 to M7 | run 7, 6ecc158 |
| Testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 11 of 11 runs; 28 of 30 and 17 of 20; 99.4% lines, 99.2% branches | sign-off command in `make ci`, e13e1bf |
| Gate-level bench on the routed netlist | every run passes | 9 of 11 runs (reset_reg, random seed 2 fail) | run 7, 6ecc158 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; gatesim, structure, crossings, routing, drc, lvs, slack, electrical and record fail | run 7, 6ecc158 |

## Closed and open

Closed: the specification, interface and design review (doc/); Murphi models
of the flow-table protocol, whose two counterexamples were fixed in the
protocol and the RTL (formal/); the RTL at full size (rtl/); the testbench and
reference model (tb/); constraints by mode (constraints/); synthesis,
floorplan, power grid, scan and placement (flow/, tools/); CI.

Open (signoff/pending has each with its figure):

- Setup at SS misses by 18.7 ps on the overall parity bit of the
  re-encoded write words, and hold in the shift mode at FF by 1.5 ps.
- Eight pins on M3 short to the via stacks under the M5 straps at the
  north and south edges (routing, LVS). Two DRC markers (V0.M1.AUX.3) are
  not diagnosed yet.
- On the routed netlist, one random bench run drops a miss descriptor that
  the RTL sends. The cause is not known yet.
- The register-port reset races that the bench found after run 7 are fixed
  in the RTL; the layout has not been rebuilt with that fix.
- The outline is to be fixed at RTL freeze from the measured cell area
  after routing (proposal below). Placement already uses the floorplan's
  allowance for the tree and repair.
- Four surviving mutants that no legal input reaches, with their reasons
  in tb/README.rst, and a new survivor in the register port that a bench
  test can reach (a port register written and read back twice).
- Flat timing across a hierarchy does not apply: the slice is one flat
  level.

## Proposed RTL freeze

We propose to freeze the RTL at commit e13e1bf, which lands the
register-port reset fix (the last RTL change that run 7 called for), and to
fix the base
outline from the routed cell area of run 7 (11,984 um2 of cells and taps,
fill aside): a core of 318.9 um by 205.2 um (die equal to core), with the
bands and macro field as they are, 46% over the free area of 26,052 um2.
The narrow outline at 55% removes a strip of 20.8 um from the east edge,
leaving a core 298.1 um wide. The arithmetic is in doc/specification.rst,
section Outline.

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
