# Kluang-IFC

Kluang-IFC is the inner-flow classifier of one ingress slice of a WLAN
controller switch. It takes the 128-byte header window of a decrypted,
decapsulated CAPWAP frame in two beats, rebuilds the 802.3 header, parses to
the TCP or UDP ports, looks the flow up in a six-way hashed table of 3,072
entries with SEC-DED, and sends DSCP and user priority to the ingress
pipeline over a credit link. Misses go to the slow path, which installs
flows through an insert queue. The slice is one flat level, `kluang_ifc`,
in ASAP7 at 1.0625 GHz (941 ps), with about 62,000 cells and 15 SRAM macros.

![Placed layout](doc/images/kluang_ifc_placed.png)

The picture is the placed design of run 12 (commit c523b40), drawn by
`make picture` (flow/picture.tcl) and reduced in size. The twelve
flow-table macros stand in two rows of six columns, paired across three
channels. The insert-queue, application-class and marking macros sit in the
west band. North is up. The routed layout is in runs/rebuilt_layout.rst.

**Status: signed off in both outlines.** `make signoff` in an empty clone
of commit d01b68d (run 13) built the base layout from synthesis to GDS in
one pass and ended SIGNOFF PASS, with all nine of the project's own checks
passing. Every figure equals run 12's. `make signoff OUTLINE=narrow` in an
empty clone of commit 9697e2f (run 23) built the base layout again,
identical to run 13's, then the narrow one, and ended SIGNOFF PASS too,
with all nine own checks passing. The records are runs/rebuilt_layout.rst
and runs/narrow_outline.rst.

## Targets and results

Figures come from the sign-off command on the extracted layouts of runs
13 (base) and 23 (narrow), and from the project's own checks in the same
runs. The RTL and bench are the same for both outlines. Figures that touch
the SRAMs rest on their typical-only Liberty views with a 10% derate, so
they are estimates.

| Target | Specification | Base outline, run 13 | Narrow outline, run 23 |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 941 ps, setup slack ≥ 0 | +1.1 ps, TNS 0 | +17.4 ps, TNS 0 |
| Hold, 8 ps uncertainty | slack ≥ 0 at SS and FF, both modes | +8.8 ps | +9.7 ps |
| Header rate | one header every two cycles (500 per 1000 cycles) | 500 per 1000 cycles | 500 per 1000 cycles |
| First header beat to result | at most 16 cycles | 14 (13 or 14 by slot phase) | 14 |
| Size at `WAYS` = 6 | about 50,000 cells (ceiling 106,000) | 61,716 after synthesis, 80,040 placed (fill and taps aside) | 61,716 after synthesis, 81,308 placed |
| SLVT share | at most 25% of cells | 0% (LVT, and 15 RVT clock gates) | 0% |
| Utilization of the area that macros and halos leave free | 46% base, 55% narrow | 46.5% (12,241 um2 of cells and taps on 26,329 um2) | 56.0% (12,457 um2 on 22,250 um2) |
| Static IR drop | under 2% per rail | 1.88% on VDD, 1.27% on VSS, at 108.6 mW | 1.51% on VDD, 1.25% on VSS, at 109.0 mW |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| Kept edges | west, north and south pins identical, east order and layers kept | | 1,175 pins identical, 516 east pins in order and layers |
| Testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants; 90% lines and branches | 12 of 12 runs; 29 of 30 and 18 of 20; 99.4% lines, 99.2% branches | same RTL and bench |
| Gate-level bench on the routed netlist | every run passes | 12 of 12 runs | 12 of 12 runs |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; own checks 9 of 9 | SIGNOFF PASS, 28 checks; own checks 9 of 9 |

## Closed and open

Closed: the specification, interface, integration notes and design
review, with the second review's five cases (doc/); Murphi models of the
flow-table protocol (formal/); the RTL at full size (rtl/); the testbench,
reference model and directed tests of every review case (tb/); constraints
by mode (constraints/); synthesis, floorplan, power grid, scan, placement,
clock trees, routing, the ECO stage, GDS and hand-off views for both
outlines (flow/, tools/); CI; `make signoff` from a clean checkout.

Open:

- The narrow outline is at 56.0% utilization, at the edge of the
  floorplan check's tolerance, and needs the router to pay more area for
  speed than the base does. Its east pins are spread over 100 um of the
  edge, so they no longer stand at the base's heights.
- Margins are thin in the base outline: setup +1.1 ps, hold +8.8 ps, and
  the VDD drop 1.88% against 2%, at the west end of channel C, whose rows
  reach the nearest M5 pair from one side only. The chip grid's own drop
  adds to the block's, so the top has 0.12% of a 2% budget left over the
  base (see doc/integration.rst). The base's routing stage leaves
  violations over way 5 that the ECO's router calls finish.
- Three surviving mutants that no legal input reaches, with their reasons
  in tb/README.rst.
- The hand-off views (`make handoff`) of both outlines were written, and
  their timing models and abstracts were read and compared, but no top
  has used them yet.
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
Outline.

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
| `make cts`, `make global_route`, `make route` | clock trees, global routing, detailed routing, each with its reports at both corners |
| `make eco` | repair on the extracted routes, useful skew for the last misses, routing of what changed |
| `make finish` | fill, the final database, DEF, netlist, GDS and a picture |
| `make signoff` | everything above from a clean checkout, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews the run's rows of runs/signoff.csv) |
| `OUTLINE=narrow` | with any layout target, the narrow outline in build/narrow/, built from the base layout's pins (`make signoff OUTLINE=narrow` builds the base layout first) |
| `make handoff` | hand-off views in build/flow/handoff/: abstract LEF, and for each corner the signed-off SDC, SPEF and a Liberty timing model, with copies of the netlist and GDS |
| `make own-checks` | scan shift through every chain, four-state reset check, SLVT share, floorplan rules on the placed and routed design, each with its bad-input test |
| `make sim` | every bench run and the white-box aging run in the four-state simulator |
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
  signoff/kluang_ifc.limits.toml, and signoff/kluang_ifc_narrow.toml,
  which includes the first for the narrow layout.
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
| constraints/ | SDC for the `func` and `shift` modes, the layout and the timing model |
| flow/ | layout scripts, stage by stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | the runs table and a record of each run that decided something |
| tools/ | everything that names the four proprietary tools |
