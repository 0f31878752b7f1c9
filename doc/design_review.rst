Kluang-IFC design review
========================

Before design work started, the plan was reviewed by readers who had
taken no part in it and who had only the requirements and the plan. They
worked concrete cases through it step by step (area and pin counts
against the floorplan, budgets across edges and corners, the clock and
power plans and the flow-table hazards), recomputed its budgets and kept
only faults they could show with a failing case. Each fault below was
fixed in the plan before the Kluang-IFC specification was written, and
each has a test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The clearing sweep takes at least 256 cycles and no port took a
       transfer during it, so the credit pulses that the ingress sends
       right after reset were lost. ``hdr_ready`` never rose and both
       sides waited for each other. With separately synchronized resets, a
       pulse one cycle early was lost as well.
     - high
     - The credit counter is loaded with the pool size (16) at reset and
       counts ``res_credit`` from the first cycle after reset, through the
       sweep. The sweep holds only ``hdr_ready``, ``ins_ready`` and the
       register port's core accesses.
     - ``+test=reset_core``: first header taken in the first cycle after
       the sweep, full rate after a core reset
   * - DR-2
     - Flow F has its activity bit clear. A lookup reads its set one cycle
       before aging does and hits. Its write-back waits on aging's lock,
       aging invalidates F and the write-back is cancelled, so a live flow
       is removed. An insert in aging's place evicts F the same way.
     - medium
     - A write-back that meets a lock is handed to the lock holder, which
       keeps that way. The specification states the few cycles in which
       a hit can still be lost (Flow table, Hand-over and its window).
     - Murphi pipeline model, ``+test=aging_handover``
   * - DR-3
     - Software reads a set, finds flow K in way 2 and writes zeros there
       much later. Meanwhile an insert of K' into the full set took way 2
       as idle, so the software write deletes K' without a count.
     - medium
     - Register-port changes to the flow table go by key (insert, update,
       delete) through the insert engine under the set lock. Raw entry
       access is read only.
     - ``+test=key_race``: delete by key against an insert into a full set
   * - DR-4
     - With a toggle crossing, a register-port reset during a pending
       write made the core see a new request and repeat the write from
       stale holding registers, and every later request got the previous
       acknowledge. A core reset alone let the register side raise
       ``reg_ack`` during the reset and the core repeat the last access
       after the sweep.
     - high
     - A four-phase level handshake whose idle state equals the reset
       state on both sides. Each side sees the other's reset through a
       synchronizer and takes nothing from it until it has seen that reset.
     - ``+test=reset_reg`` and ``+test=reset_core``: each reset alone in
       the middle of an access, and an access in the first cycle after
       each reset
   * - DR-5
     - With synchronous resets behind a two-stage synchronizer, ``rst_n``
       falling in cycle 0 left ``hdr_ready`` high until edge 3, so a core
       in reset took three beats. The other handshake outputs behaved the
       same.
     - high
     - The port handshake registers clear at the third rising edge after
       the reset input falls, and the logic behind them is reset one
       cycle later, so no port takes a transfer while its logic is in
       reset. Transfers up to that edge are lost with the reset. The
       shortest reset pulse is stated. (A first fix cleared the port
       registers asynchronously, which DR-14 showed to be unsafe.)
     - ``+test=reset_edges``, ``+test=reset_core`` and
       ``+test=reset_reg``, and the four-state reset simulation
   * - DR-6
     - The strip was computed as the removed free area (3,024 um2) over
       the core width, giving 12 um. Over the core height it is 13 um to
       15 um, so a north pin placed from the first figure lay outside the
       narrow outline.
     - high
     - Strip width is the cell area times (1/0.46 − 1/0.55) over the core
       height, recomputed at RTL freeze. North and south pins, macros and
       halos stay west of the narrow edge with a margin.
     - The floorplan check in CI (pins, macros and halos against the
       narrow edge)
   * - DR-7
     - Mirroring the south row put its address and enables 80 um further
       from the arbiter (about 45 ps), and the early macro clock took more
       from the arbiter cycle on top. The read cycle that mirroring
       helped had plenty of slack without it.
     - medium
     - Both rows keep one orientation. The macro clock offset is sized
       for hold and charged to the arbiter cycle.
     - Placed timing at the slow corner, with the arbiter-to-macro and
       read paths in the run record
   * - DR-8
     - The early macro clock is buffer delay, which shrinks to about 0.6
       at the fast corner, so 60 ps became about 36 ps. A short ``we_in``
       from a scan flop then had about 4 ps of hold slack, and a strong
       driver missed by 7 ps.
     - medium
     - The offset is sized at the fast corner. Short macro inputs that
       still miss get one delay cell each.
     - Sign-off hold at the fast corner on the macro pins. The
       clock-tree stage reports the offset without a check
   * - DR-9
     - At 255 um wide, six columns and their halo strips left 39.5 um for
       both side bands and three channels. The west band needs about 12 um
       for its registers and the east band more than the strip, so each
       channel had about 4 um for two ways' depth muxes.
     - medium
     - The core area is fixed by 46%, and its shape by the band contents:
       channels of at least 10 um, the west band from its registers, the
       east band from the strip.
     - The floorplan check and the utilization script, and the floorplan
       run record
   * - DR-10
     - Every macro Liberty charges energy on each clock edge plus leakage,
       about 3 mW on an ungated clock, twice the 1.5 mW stated for the
       small macros. Sign-off adds the stated figure to the Liberty power.
     - medium
     - Each macro's clock is gated by its chip enable. The reported drop
       is taken as slightly pessimistic, and the power notes give both
       parts.
     - Sign-off power and IR drop

Second review
-------------

A second review read the plan again once the RTL existed. Each case below
held for the plan as written. Each got a directed test, which was run on
the design as it then stood (the commit before the fixes) and again after
them.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-11
     - A core reset while a register access has its request level raised
       towards the core. If the core ignores that level until it has seen
       it low, and the register side keeps it high until an acknowledge,
       neither side moves and the port hangs until ``reg_rst_n``.
     - high
     - None needed in the design, which already takes the request level
       down on the register side when it sees the core go down and
       launches the access again after the sweep. The specification now
       states the outcome: one ``reg_ack``, and the access acts once,
       either before the reset (and is cleared by it) or after the sweep.
     - ``+test=reset_core`` (its access part): resets at many offsets inside an
       access, and requests raised during the reset
   * - DR-12
     - The plan did not say which activity bit an insert writes. Written
       clear, a flow installed ahead of its first packet can be
       invalidated by the next aging visit or evicted by the next insert
       into a full set.
     - medium
     - None needed in the design, whose inserts and updates already write
       the bit set. The interface now states the minimum lifetime of an
       installed flow without packets.
     - ``+test=aging_handover`` (its lifetime part)
   * - DR-13
     - A core reset between the two beats of a window, with the header
       source still running. Its second beat arrives where a first beat is
       expected, and every later window is paired wrongly.
     - high
     - A beat with ``hdr_last`` high where a first beat is expected is
       taken and dropped. It uses no credit and gives no result.
     - ``+test=reset_edges`` (its orphan-beat part and its resets
       between beats)
   * - DR-14
     - The port handshake outputs were cleared asynchronously by
       ``rst_n``, at any point in the cycle. The neighbours keep running
       on ``clk``, so a change close to their edge is a timing violation
       that no port budget covers.
     - high
     - Reset assertion is synchronized as well as release. Every
       handshake output changes only on a rising edge of its own clock
       (see DR-5 for the order against the logic behind it).
     - ``+test=reset_edges`` and a monitor in every test that fails any
       change of those outputs away from a clock edge
   * - DR-15
     - Aging holds a set and writes one way after another. A lookup that
       hits an idle way after aging's read has its write-back cancelled
       by aging's write to a different way, so aging then invalidates a
       flow that had a packet, although its own write comes many cycles
       later.
     - medium
     - Write-backs are cancelled only by an engine write to their own way.
       Aging's decision for a way becomes final at that way's write, and a
       hand-over before then keeps the way. Aging loses a hit only when it
       reads in one of the two slot A cycles before aging's write to its
       way. A hit whose write-back a newer one replaces in the buffer is
       lost too (``WRITEBACK_DROPS``).
     - The white-box run ``+test=aging_hit_window`` of ``make sim``, the
       Murphi models and
       ``+test=aging_handover``

Release 1.1 review
------------------

Release 1.1 puts register banks behind clock gates that synthesis makes
from the frozen RTL's load enables, and adds an M5 strap pair in channel
C. That plan was reviewed in the same way before synthesis changed. Each
fault below was fixed in the plan before the gated netlist was built.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-16
     - The tree builder balances a gate's clock pin, not the registers
       behind it. Handled as a plain sink, a bank behind a gate whose
       subtree takes 120 ps arrives 120 ps late at SS and about 72 ps late
       at FF, and a short path into it misses hold by about 63 ps. With one
       fixed offset for every gate, a 16-bit bank whose subtree takes 50 ps
       arrives 70 ps early and its short outgoing paths miss hold by about
       33 ps at FF. Subtrees span about 50 to 150 ps, more than the 56.6 ps
       skew of release 1.0.
     - high
     - The delay of each gate's subtree counts as the insertion delay of
       the gate's clock pin, and the tree above is balanced to the
       registers. Skew and latency are measured at the registers behind the
       gates, never at the gate pins.
     - The clock-tree stage's table of subtree delays at SS and FF and its
       split of latency and skew between gated and free-running registers
       at both corners; sign-off hold at FF in both modes, base in run 48
       and narrow in run 55 (run records Register clock gating and Release
       1.1's narrow outline)
   * - DR-17
     - Release 1.0 closed setup at +1.1 ps with useful skew on some
       launching registers. Behind gates at the common mean, those
       registers lose their skew, and splitting neighbours' clock paths
       120 ps above the registers instead of about 40 ps adds about
       0.05 x 2 x 80 = 8 ps of variation at SS and 5 ps at FF, more than
       the slack. An enable launched by a delayed register loses up to
       125 ps.
     - high
     - Release 1.0's sign-off timing lists the registers that the ECO
       delayed for useful skew and the start and end points of paths under
       15 ps of setup or 10 ps of hold slack, in both outlines (71 and 18
       registers, 86 names). These registers stay on the free-running
       clock. The enable budget counts the split-path variation.
     - The lists of both outlines, written from release 1.0's sign-off
       timing by their generator (specification, Register clock gating);
       sign-off setup and hold in both modes at SS and FF, base in run 48
       and narrow in run 55 (run records Register clock gating and Release
       1.1's narrow outline)
   * - DR-18
     - A 32-bit counter in the register port is cleared by a register
       write. A gate enable written by hand as event or reset, without the
       clear strobe, gives a netlist equal to new RTL that lost the clear.
       The mutants come from that RTL and the locked testbench never
       clears the counter and reads it back, so every check passes while
       software's clear is lost.
     - medium
     - The RTL stays frozen. Synthesis makes the gates from the RTL's own
       load conditions, and the equivalence check proves the gated netlist
       equal to the frozen RTL with synthesis' hints, so a missing term
       fails the proof.
     - ``make equiv`` on the placed netlist in CI and on the routed one in
       ``make signoff``; ``make test-equiv``, a copy with one gate enable
       tied low, in which the proof must find the difference
   * - DR-19
     - The plan tied the 108.6 mW workload figure to register clocking, but
       52.5 mW of it is the fixed figure that sign-off adds for the macros,
       and the header capture registers and the ways stay ungated, so at
       most about 61% of the register clock loads can go. A target scaled
       from 108.6 mW would be about twice what can be met.
     - low
     - The saving is counted against the register clock pins and the tree
       within the 56 mW that can change. Each bank's saving is its clock
       power times one less its load rate, less the gate's own power.
     - The specification's section Power, with release 1.0's account and
       the estimate by unit, written before synthesis changed

Cases worked through for release 1.1 and found sound: the enable budget at
SS (about 700 ps) and its hold at FF, an east-edge enable from
``ins_valid``, each reset alone in mid-traffic, the register-port crossing
and its constraints, the first cycle after reset with the credit counter
ungated, the clearing sweep (macros only), a miss queue full or empty,
scan shift and capture, utilization in both outlines, and the IR drop.

Cases found sound
-----------------

These cases were worked through the plan and needed no change:

- two lookups to one set,
- a write-back meeting an insert on the same set,
- two inserts of one key,
- an insert for a key that has just missed,
- the one-cycle wait for slot A,
- the SEC-DED arithmetic and the all-zero codeword,
- the port budgets at each edge,
- the latency table (13 or 14 cycles),
- the register-port data capture margins.
