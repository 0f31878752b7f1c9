First full pass: clock trees, routing, GDS and sign-off
=======================================================

The full design at commit 6ecc158, from synthesis to GDS in the base
outline (``make finish``), then one complete sign-off run of every group,
both modes at every corner (``signoff run signoff/kluang_ifc.toml -j 12``).
Figures that touch the SRAMs rest on their typical-only views with a 10%
derate and are estimates.

.. image:: images/first_full_pass_routed.png

What this run changed
---------------------

A trial of the clock-tree and routing stages on the earlier floorplan
stopped in detailed routing: none of the 6,875 macro pins had an access
point, because the macros stood on the 0.270 um row grid while their M4
pins sit on the 0.048 um track grid. The macros now stand on the track
pitch. The same trial showed 114 shorts between pins and the M5 and M6
supply straps at the edges, 38 ports without a buffer, and a hot spot at
the mouth of the east channel (722 router markers). For this run the pins
moved to M3 and M4, ports get buffers in placement, global placement is
routability-driven, and the port registers and reset synchronizers are held
to strips along their edges, which put ``ins_ready`` and the reset
synchronizers next to their pins.

Results by stage
----------------

=====================  =========  =========  =========  ========  ==========
Stage                  Setup SS   TNS SS     Hold SS    Hold FF   Overflow
=====================  =========  =========  =========  ========  ==========
Placement              +26.4      0          n/r        n/r       n/r
Clock tree             n/r        n/r        n/r        n/r       n/r
Global route           +12.5      0          +8.3 *     +8.3 *    3 tracks
Detailed route         -23.6      -101.8     +17.2      +7.8      19 markers
Sign-off (extracted)   -18.7      -75.8      met        -1.5      n/a
=====================  =========  =========  =========  ========  ==========

Times are in ps. The global-route figures (*) come from the stage's own
repair session with both corners loaded, so its hold figure is the lower
of the two. The layout's other reports load one corner a session, as
sign-off does. The sign-off hold miss is in the ``shift`` mode at FF. The
clock tree gives the macros a lead of 30.4 ps on the registers' mean
arrival at SS (-2.9 to 54.0 ps) and 25.8 ps at FF (6.2 to 40.7 ps). Detailed
routing took 29 minutes on eight threads.

Sign-off verdict
----------------

The run ended SIGNOFF FAIL. Every failing check is listed in signoff/pending
with its figure. The lines of the failing checks, as the command printed
them (shortened):

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 109 constant outputs not listed under [[allow]] ...: miss_data[238] ...
            fail unread_input: 61 unread inputs not listed under [[allow]] ...: ins_data[195] ...
    FAIL  crossings    3 of 6 items passed
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.u_stage2 (clk) to
                 u_regport.core_alive (reg_clk), u_regp_reset.u_stage2 (reg_clk) to u_regport.u_req_sync.stage1[1] (clk)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VSS to reg_clk to reg_rdata[3] to res_data[15]
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_hdr_rx.cap_data[445]$_DFF_P_/D 0.3303 ns (at most 0.32)
    FAIL  slack        43 of 45 items passed
            fail setup/func/SS: -0.018707 ns, u_flow_table.u_hit_select.entry_q[20]$_DFF_P_/QN to
                 u_flow_table.u_aging.wdata[255]$_DFFE_PP_/D; 5 of 32890 endpoints miss, by 0.07578 ns in all
            fail hold/shift/FF: -0.001516 ns, scan_in[3] to u_core_reset.u_stage1/D
    FAIL  gatesim      20 of 22 items passed
            fail final/test=reset_reg: reg_ack rose with no request (address 462, 7 register-port resets so far)
            fail final/test=random,seed=2: miss descriptor 25 dropped
    FAIL  routing      3 of 5 items passed
            fail shorts: 8 shorts: VSS to scan_in[3] on M3 at 5.697 0.009 um, VSS to res_data[15] on M3 ...
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (83.46, 12.82), (24.52, 60.88)

::

    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for kluang_ifc: run once with --record, and commit it
    SIGNOFF FAIL kluang_ifc (not signed off): 20 passed; failed: gatesim, structure, crossings,
         routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt,
         levels, faults

Passed: lock, size, bench, design, placement, coverage, equiv, rtl
(1,557 of 48,471 points on 20,000 random cycles), grid, parasitics,
corners, power, ir, macros, mutants, exceptions, clocks, constrained, sdc
and goals. The run took 79 minutes on 12 cores, most of them in the
constraint audit and the clock check. Its figures include static IR drop
0.996% (7.0 mV) at 106.4 mW, clock skew 34 ps, insertion delay 316 ps and
port-register skew 17 ps.

Worst paths
-----------

At SS the five setup misses end on bit 255, the overall parity, of the
words that the write-back buffer, aging and the insert engine's kept-word
registers re-encode from the hit-select register. The parity is the
deepest XOR tree of the encoder. The other miss is ``hdr_data[122]`` into
its capture register by 1.7 ps. At FF the only hold miss is the shift path
from ``scan_in[3]`` into the first stage of the core reset synchronizer
(-1.5 ps), a shift-mode path that the hold repair of the layout flow does
not see, because the flow times the ``func`` mode only.

Area
----

The routed design holds 79,142 standard cells (79,121 LVT, 21 RVT, no
SLVT) with 11,741 um2, and 243 um2 of tap cells, fill aside. That is 49.3%
of the free area of this floorplan, which had allowed 11,134 um2 from the
synthesized netlist. The clock tree, hold buffers, port
buffers and repair make up the difference. The specification's Outline
section derives the proposed outline from these figures.

Diagnosis and next fixes
------------------------

- The eight routing shorts and the LVS short are pins on M3 at the north
  and south edges that land on the via stacks under the M5 straps, 32.4 um
  apart. Pin placement must leave out the strap positions.
- The parity path can take the overall parity from the data and check
  bits already computed, or move one XOR level into the preceding cycle.
- The shift-mode hold miss needs the hold repair to see the ``shift``
  mode, or one delay cell on that input.
- The two gate-level failures: ``reset_reg`` is the register-port race
  that the next commit fixes in the RTL. ``random,seed=2`` fails only on
  the final netlist, where a miss descriptor is dropped that the RTL sends.
  Its cause is not known yet. The miss port uses ``miss_ready`` in the
  same cycle, and the port buffers added in this run stand on that path.
- Structure and crossings need configuration only: the reserved bits of
  the port words are constant and the ignored bits of a flow command are
  unread, by the interface specification, and the two reset-level
  crossings must be named by their source registers.
- The two DRC markers (V0.M1.AUX.3) were not diagnosed.
