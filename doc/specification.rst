Kluang-IFC specification
========================

Kluang-IFC is the inner-flow classifier of one ingress slice of the WLAN
controller switch. A 128-byte header window of a decrypted, decapsulated
CAPWAP frame comes in on the west edge in two beats. We rebuild its 802.3
header, parse it to the TCP or UDP ports, look the flow up in a six-way
hashed table of 3,072 entries and send DSCP and user priority north to the
ingress pipeline. Misses go east to the slow path, which installs flows
through the insert port, often before a flow's first packet because call
setup announces the media five-tuple. The slice is one flat level,
``kluang_ifc``, in ASAP7 at 1.0625 GHz (941 ps), with 44,960 standard
cells after synthesis (61,716 in release 1.0, before register clock
gating) and 15 SRAM macros. What is seen at the ports and registers is in
the Kluang-IFC interface.

The size parameter is ``WAYS`` (6, and 7 is allowed after trial
synthesis with the rate unchanged). Every figure below is for six ways.

Size
----

At six ways the slice has 14,960 registers and 15 macros. Release 1.0's
netlist has 61,716 standard cells and 9,143 um2 of cell area. It is the
netlist of run 13, the signed-off base layout, and synthesis of the
frozen RTL (commit 046c504) gives it byte for byte. Release 1.1
synthesizes the same RTL with register clock gating. Its netlist, the
netlist of runs 47 and 48, has 44,960 standard cells, 208 of them clock
gates, and 7,648 um2. Both are well under the ceiling of 106,000 cells in
the sign-off limits. The registers are the same in both. The 16,756
cells that went are mostly the enable multiplexers of the 11,639
registers that now sit behind gates, which synthesis builds from AND-OR
cells and inverters (6,640 fewer ``AO32`` and 6,550 fewer inverters, for
example). Register clock gating has the details.

The table splits both netlists by unit. It comes from ``make
cells-by-unit`` (scripts/cells_by_unit.py), which reads the synthesized
netlist and the Liberty views. Gates are the clock gates in front of
register banks, and Gated counts the registers behind them. Area is in
um2.

==========================  ==================================  ======  ======  =========  =====  ======  =====  =====
Unit                        Instance                            Cells   Cells   Registers  Gates  Gated   Area   Area
                                                                1.0     1.1                               1.0    1.1
==========================  ==================================  ======  ======  =========  =====  ======  =====  =====
Header capture              ``u_hdr_rx``                        3,877   2,516   1,438      14     885     605    516
802.11 conversion           ``u_convert``                       4,339   3,359   790        13     788     652    547
Parser                      ``u_parse``                         1,438   974     370        6      369     205    166
Hash                        ``u_hash``                          929     695     216        4      212     145    118
Context buffer              ``u_ctx``                           3,970   1,549   1,352      24     1,352   612    409
Slot arbiter                ``u_flow_table.u_arbiter``          3,645   2,636   1,230      13     673     579    484
Six ways, 12 macros         ``u_flow_table.g_way[0..5]``        16,334  11,449  3,102      52     3,068   2,413  1,974
Hit select                  ``u_flow_table.u_hit_select``       3,305   3,563   290        0      0       476    493
Insert engine, 1 macro      ``u_flow_table.u_insert``           7,695   5,986   1,945      23     1,170   1,134  988
Aging                       ``u_flow_table.u_aging``            1,186   899     319        5      278     167    147
Marker, 2 macros            ``u_marker``                        489     415     88         1      37      64     59
Result                      ``u_result``                        3,328   2,513   861        15     857     490    400
Miss port                   ``u_miss``                          4,150   2,463   1,185      21     1,176   615    461
Register port               ``u_regport``                       6,746   5,658   1,768      17     774     959    859
Reset synchronizers         ``u_core_reset``, ``u_regp_reset``  18      15      6          0      0       4      3
Shared                                                          267     270     0          0      0       25     25
Total                                                           61,716  44,960  14,960     208    11,639  9,143  7,648
==========================  ==================================  ======  ======  =========  =====  ======  =====  =====

Synthesis flattens the design, so only registers, clock gates and macros
keep their instance paths. Every other cell is counted with the unit whose
registers, clock gates or macros it drives through other unnamed cells,
and where that is more than one unit, with the unit whose registers feed
it. Logic that one module computes for the registers of another therefore
counts with the latter. The key compare of each way, for example, is
registered in hit select and counts there. The 267 shared cells of
release 1.0 are 142 that serve several units and 125 buffers that drive
constant output bits (reserved bits of the result and miss words, and the
scan outputs before the chains are stitched). Area is the Liberty area at
the slow corner, before scan registers replace the plain ones.

The clock gates that synthesis adds have made-up names
(``clockgate$_N``). Each counts with the unit that holds most of the
registers behind it, and each of those registers counts as gated in its
own unit. Five gates serve registers of two or three units (header
capture with conversion, and the marker, result and miss port), so a
unit's registers can sit behind another unit's gate. The marker's own
gate has 32 registers, for example, and 5 more of its registers sit
behind gates of the result stage and the miss port.

The first estimate
~~~~~~~~~~~~~~~~~~

The first estimate was about 50,000 cells at six ways and about 53,000 at
seven. It gave no count by unit, but it allowed about 3,000 cells for
each way and about 32,000 for the rest. The trial synthesis measured
2,979 cells for the seventh way, and the six ways with their SEC-DED
decoders come to 2,722 cells each, so the part that grows with the ways
was estimated well. The shortfall of 11,716 cells lies in the rest of the
slice, which comes to about 43,800 cells (61,716 less six times 2,979).

Most of that difference is registers that hold wide words outside the
ways, each with the multiplexers and enables in front of it:

- Twelve copies of the 185-bit flow key, about 2,200 registers: four in
  the arbiter (two entries, the compare key and the response), two in the
  insert engine, three in the register port on both sides of the clock
  crossing, one in the miss port and two in the result stages.
- The header window, 1,367 registers in header capture, and the context
  buffer's eight entries, 1,352 registers.
- The insert engine's three kept words, its write word and its 256-bit
  error-injection mask, 1,280 registers, behind a SEC-DED encoder of its
  own.
- The miss port's three queued descriptors (714 registers) and the
  register port's 17 counters (561 registers) and raw word (256).

Hit select is also larger than a plain way select (3,305 cells), because
it counts the six 185-bit key compares of the ways and holds the 6-to-1
multiplexer of 256-bit entries.

The area estimate fell short by more than the count. The outline was
first sized for 8,500 um2 of cells after scan, clock trees and repair
(see Outline), while the synthesized netlist alone has 9,143 um2. Scan
registers add 1,091 um2, and clock trees, repair and hold buffers add
about 18,000 cells (80,040 placed), so run 13 routed 12,241 um2 of cells
and taps. The design was neither padded nor cut to meet the estimate, and
the measured count stands as its size. The figures of this section are
release 1.0's. Release 1.1 puts 11,639 registers behind clock gates and
drops their enable multiplexers, which brings the netlist to 44,960
cells, under the first estimate, with the same registers.

Pipeline
--------

Cycle 0 is the cycle in which the first beat is taken at the pins. A window
moves through the slice as follows.

======  =================================================================
Cycle   Work
======  =================================================================
0, 1    Both beats land in the capture registers at the west edge
2, 3    802.11 header length from frame control, header stripped,
        LLC/SNAP checked, 802.3 header rebuilt from the address fields
4       Ethertype past one VLAN tag, IPv4 header length or plain IPv6,
        protocol and ports, key assembled
5       CRC-9 set index, lookup request registered for the flow table
G       Set address at the flow-table macro pins in slot A (G is 6, or 7
        when cycle 6 is a slot B cycle)
G+1     Macro read, depth mux, wire to the read registers
G+2     SEC-DED syndromes and overall parity of every way
G+3     Correction, key compare in every way, hit and way
G+4     Application ID at the application-class macro
G+5     Class picked by WLAN ID, marking-table address
G+6     DSCP and user priority, result word assembled
G+7     ``res_valid`` at the north edge
======  =================================================================

The latency is therefore 13 or 14 cycles against a bound of 16. Misses
take the same path as hits (class 0 of their WLAN), so every result has
the same latency for a given slot phase. The testbench prints it as
``FIGURE latency_cycles`` in every run and the bound is checked over all
runs.

The rebuilt header, parse offsets and flags do not ride along in a
shift register. They are written once into the context buffer
(``kl_ctx_buffer``) in cycle 5 under a lookup tag and read once when the
result is assembled. An entry lives from cycle 5 to cycle G+6, at most
nine cycles, and windows come at least two cycles apart, so at most five
entries are in use at once and eight are enough.

Rate and slots
~~~~~~~~~~~~~~

The flow-table macros alternate between two slots. Slot A carries
lookups and slot B is the free slot, shared by the insert engine, aging,
raw reads and hit write-backs. The slot phase is a toggle that runs freely
from the end of the core reset. The read pipeline behind the macros
(depth mux, ECC, compare) runs every cycle, so reads from both slots use
the same hardware and return the same way.

With the sender holding ``hdr_valid`` high and credits available, one
window is taken every two cycles, so the testbench's sustained workload
must measure 500 headers per 1,000 cycles (``FIGURE
headers_per_kcycle``). Each window finds its own slot A. When a request
is ready in a slot B cycle it waits one cycle, and so do all the windows
behind it until the sender pauses for an odd number of cycles. Two
lookups never compete for one slot A because requests are at least two
cycles apart, and results leave in order because their slot A cycles do.

Result credits
~~~~~~~~~~~~~~

A first beat is taken only when a credit can be reserved for its result,
so a result never waits at the north edge. The pool is 16 credits, and
the credit counter is loaded with 16 at reset (see the Kluang-IFC
interface, Result output).

A credit returned in cycle *c* can be used by a first beat in cycle
*c* + 2. The ``res_credit`` bit is registered at the north edge in *c*,
counted in *c* + 1 together with the ``hdr_ready`` decision, and
``hdr_ready`` comes from a register. A credit reserved in cycle 0 is
therefore free again 14 + 2 + *r* cycles later, where *r* is the number of
cycles the ingress takes from ``res_valid`` to the matching
``res_credit``. At one window every two cycles the slice needs
(16 + *r*) / 2 credits. Sixteen credits cover 32 cycles of loop, so the
rate holds for *r* up to 16 cycles. The latency bound of 16 cycles needs 8
credits on its own, and the rest of the pool pays for the return path.

The ingress pipeline must therefore:

- keep room for 16 results from the slice, since the slice sends that
  many without waiting,
- return one credit for each result it has consumed, within 16 cycles of
  that result's ``res_valid`` if the full rate is wanted,
- reset its credit state together with the core reset and return no credit
  before the time given in the Kluang-IFC interface, Result output.

Flow table
----------

The table has 512 sets of six ways. Way *w* is two ``fakeram7_256x256``
macros deep. The top set bit picks the macro (the depth) and the low eight
bits address it. All macros of one depth share the address, each macro has
its own chip enable and write enable, and one 256-bit write-data bus feeds
all of them. A write changes one way of one set.

Each entry is one 256-bit word, laid out as in the Kluang-IFC interface,
Table entry. The arbiter (``kl_slot_arbiter``) puts one access on the
macro pins per cycle. The read registers, ECC and compare of each way sit
in ``kl_flow_way``.

SEC-DED
~~~~~~~

The code is the extended Hamming code of the Kluang-IFC interface, Table
entry, with 247 data bits, eight check bits and an overall parity bit.
Every check bit covers 127 data bits, so each syndrome bit is a 128-input
XOR (seven levels) and the overall parity a 256-input XOR (eight levels).
Cycle G+2 computes them for all six ways and cycle G+3 corrects, compares
and picks the way.

An all-zero word has a zero syndrome, correct parity and a clear valid
bit, so it is an invalid entry with a correct code. The clearing sweep,
deletes and aging's invalidations therefore write zeros and need no
encoder. Every other write (inserts, updates, write-backs, activity clears)
goes through ``kl_secded_enc`` from corrected data, which is how a
corrected single-bit error gets repaired when the entry is next written. A
word with an uncorrectable error never matches and counts as invalid for
inserts and aging.

Slot arbitration
~~~~~~~~~~~~~~~~

In every slot B cycle the arbiter grants one client, in this order:

1. the insert engine (insert-port commands and register key commands, one
   command at a time),
2. aging,
3. a raw read for the register port,
4. the hit write-back buffer.

The decision, including the set-lock check and the same-set check against
lookups in flight, is made in one cycle from registered requests and ends
at the macro pins. A lookup in slot A therefore reads the word written in
the slot B cycle just before it.

After a core reset the sweep owns both slots for 256 cycles and writes
zeros to one address of all twelve macros in each cycle. The marker's two
tables are cleared by their own sweep in the same cycles.

Set locks
~~~~~~~~~

The insert engine and aging read a set and write it later. Each takes a
lock on its set when its read is granted (cycle R) and holds it until its
last write is granted, or until its decision when it writes nothing.
Aging also releases it when it gives up its last remaining way to a
hand-over. The
arbiter grants no read to one of them while the other holds the lock on
that set, and the later one reads the set afresh once the lock is gone.
Lookups are never held. A lookup may read a locked set and then sees the
data before the pending write.

The read data of R are decoded and registered at the end of R+3, like a
lookup response. The holder decides in R+4 what to write in each way, and
its first write is granted in R+6, the first slot B after the decision. Further writes follow
in later slot B cycles. Each engine holds at most one lock and never waits
for a second while holding one, and the insert engine writes at most once
per command, so a waiting engine always gets its set within a few slot B
cycles and the locks cannot deadlock.

Write-backs and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit on an entry whose activity bit is clear forms a write-back in G+4.
It carries the corrected word with the activity bit set, re-encoded, for
that set and way. The buffer holds one write-back. A newer write-back replaces a
waiting one, and the older one is dropped and counted
(``WRITEBACK_DROPS``).

Every lookup in flight carries its set index and a mask of the ways that
the insert engine or aging has since been granted a write to in that set.
A lookup forms its write-back only if its hit way is not in the mask, so
a write-back never puts back data older than the last write to its way.
Writes happen only in slot B, so a write granted in cycle W is added to
the masks of the lookups that read the set in W−1 and W−3, and to no
others. A waiting write-back is cancelled only by an engine write to its
own set and way. Writes to other ways of the set, and a write-back's own
write, cancel nothing, because a write-back sets only the activity bit of
its own way. Cancellations are not counted.

The buffer is never granted a write to a locked set. A write-back whose
set is locked and that is not taken by the insert engine (see below)
waits in the buffer until the lock is released. It is then written,
unless an engine write to its way has cancelled it or a newer write-back
has replaced it.

Hand-over and its window
~~~~~~~~~~~~~~~~~~~~~~~~

A lock holder takes a hand-over only for a way on which it still has to
act, and it treats a handed way as active.

The insert engine takes hand-overs from its read until its decision in
R+4. A write-back that forms on its set in R+1 or R+3, or that is waiting
in the buffer when the lock is taken, is handed to it with its word and
leaves the buffer. The engine does not evict a handed way, and after its
own write it writes every handed way that it did not replace, in the order
in which they were handed (the one from the buffer first), with the
activity bit set, under the same lock (these writes count in
``WRITEBACKS``). It does so for a delete, a delete miss and a failed
insert too. It keeps up to three handed ways, which is the most that the
slot A cycles of one lock can bring. A write-back that forms after the
decision goes to the buffer and waits there for the lock to be released.

Aging decides for every way in R+4, but its decision for a way is final
only when that way's write is granted. A write-back that forms on its set
while it holds the lock, or that is waiting in the buffer when the lock
is taken, marks its way as handed and stays in the buffer. Aging leaves a
way alone if it is handed before its write is granted. Aging moves on to
a way at the decision or when the write of the way before it is granted,
and the arbiter chooses that way's write in the slot A cycle before the
grant. A way handed before that slot A cycle gets no write, and no slot B
is taken for the write. If the hand-over comes before aging moves on to
the way, aging skips it, and the next way's write, or a clear's re-read,
is granted two cycles after the previous write. If aging has already
moved on to the way to clear it, the re-read of the set is still made,
and the next way follows as if the handed way's write had been granted. A
hand-over of the way in the very cycle of the choice stops the grant.
Slot B then stays empty and aging goes on with its next way, which is
granted two cycles later, as it would have been after the write. Handed
ways therefore never lengthen a visit.

Apart from a replacement in the buffer (see below), a hit can then be lost
only when the holder's write to that very way is granted after the
lookup's read and before its write-back is formed or handed over. For
aging, a hit on an idle entry in way *w* is lost exactly when the lookup
reads the set in G = W\ :sub:`w` − 3 or G = W\ :sub:`w` − 1, where
W\ :sub:`w` is the cycle in which aging's write to *w* is granted. The
write marks both lookups, so neither forms its write-back. A lookup in
W\ :sub:`w` − 5 forms its write-back in W\ :sub:`w` − 1 and stops the
grant. A lookup in R−1 or earlier is handed over before the decision. The
first write of a visit is granted in R+6 and later ones follow in order of
way, two cycles for each invalidation and eight for each clear, because a
clear reads the set again to take that way's corrected word. A visit that
clears all six ways ends at R+52.

For the insert engine, a hit is lost when the engine evicts or deletes
that way and the lookup reads the set in R+1, R+3 or R+5, after the
engine's read and before its write in R+6. The write-back of R+1 forms in
R+5, after the decision, and the write cancels it in the buffer. The
lookups of R+3 and R+5 are marked by the write. A hit on a way that the
engine does not write is never lost to it. The flow of a lost hit misses
on its next packet and the slow path installs it again.

A hit is also lost, under a lock or not, when a newer write-back replaces
its write-back in the buffer (counted in ``WRITEBACK_DROPS``). Its flow
keeps the activity bit clear and is removed at the next visit of its set
unless another packet hits it first. Take two idle flows E and F in any
sets. A hit on E forms a write-back that waits, because slot B goes to a
client ahead of the buffer (the insert engine, aging or a raw read) or
because E's set is locked. A hit on F then forms a write-back, which
replaces E's, and the next visit of E's set removes E although E had a
packet since the last visit.

A hit on an active entry forms no write-back at all. Aging clears the
activity bit of such a way at its write, so a packet whose lookup reads
the set before that write is absorbed by the clear, whether it reads
before or after R. The flow then lasts until the next visit only if
another packet reads the set after the clear.

The example below follows aging on set S with two idle flows, E in way 0
and F in way 1. Without hits, aging would invalidate way 0 in R+6 and
way 1 in R+8.

=====  =====  ========================================================
Cycle  Slot   Event
=====  =====  ========================================================
R      B      Aging reads S and locks it
R+1    A      Lookup L1 of F reads S
R+3    A      Lookup L2 of E reads S
R+4    B      Aging decides to invalidate ways 0 and 1
R+5    A      L1 hits F and forms a write-back. It marks way 1 as
              handed and waits in the buffer. The arbiter chooses
              aging's write to way 0
R+6    B      Aging invalidates E in way 0, which marks L2. Way 1 is
              handed, so the visit ends and S is released
R+7    A      L2 hits E and forms no write-back. The arbiter chooses
              the buffer
R+8    B      F's write-back is written with the activity bit set
=====  =====  ========================================================

Had L1 read S in R+5 or R+7 instead, aging would have invalidated F in
R+8. The read cycle R of an engine is not visible at the ports. A
white-box test finds it in ``u_flow_table.u_aging`` (or
``u_flow_table.u_insert``) as the cycle in which ``rd_grant`` is high
while ``lock`` is still low. ``lock`` rises in R+1 and falls after the
cycle in which the last write is granted. Each write grant is a cycle
with ``wr_grant`` high, and the one-hot ``way`` names its way.

Inserts and deletes
~~~~~~~~~~~~~~~~~~~

The insert engine takes commands from the insert queue and key commands
from the register port, one at a time and the register command first when
both wait. It reads the key's set under a lock and writes at most one way.
An insert takes the way that holds the key, else the lowest invalid way,
else the lowest idle way that was not handed over, else it fails (see the
Kluang-IFC interface, Flow commands). Register-port changes go by key
through this engine too, so software cannot overwrite an entry written
after it read the set. Raw access to flow-table words is read only.

Aging
~~~~~

An aging visit reads its set under a lock and decides for every way at
once. It invalidates an idle or uncorrectable entry by writing zeros, and
clears the activity bit of an active one by reading the set again and
writing that way's corrected word, so the visit also removes single-bit
errors from the entries that it rewrites. It works through the ways in
order and leaves alone a way that is handed over before its write is
granted. At the reset interval of 4,096 cycles a full pass over the 512 sets takes
about 2.1 million cycles (2 ms).

Model checking
~~~~~~~~~~~~~~

The protocol above is model-checked before the flow-table RTL is written,
at one set of two ways with three keys. The third key is only inserted, so
that an insert into a full set can evict. The message model has the lookup
with its write-back, the insert engine, aging, the arbiter, the locks, the
write-back buffer and hand-over, and a message that a state does not
expect is an error. The pipeline model steps the slot phase, the lookup
pipeline from G to G+4, the holder's R to R+6 sequence and the buffer
cycle by cycle, with only the waits and bypasses stated on this page. Both
check ownership (one lock holder per set, only the holder writes a locked
set, and the buffer is never granted a write to a locked set), data (a
lookup returns the last word written before its slot A cycle, and no
write-back writes data older than the set's last write), order (commands
act in the order taken, results leave in order), deadlock freedom and the
hit window. A hit may be lost only when the holder's write to its way is
granted after the lookup's read and before its write-back forms, when
the insert engine evicts the way after deciding before the write-back
formed, or when a newer write-back replaces its write-back in the buffer.
The models count a replaced write-back as a loss and do not check it. The
pipeline model reaches both lookups of the aging window given above and
finds no other loss. Words are abstract values, so SEC-DED, the counters
and the register-port crossing are left out, and so are a second set, raw
reads in the message model and aging's re-read for each clear. Three messages per channel hold everything in flight, and the
model checks that.
The models and their run times are described in formal/README.rst.

The models found three faults in earlier versions of the protocol, and
the protocol above contains all three fixes:

- Any write to a set cancelled write-backs, a write-back's own write
  included. With two idle flows A and B in one set, A's write-back
  cancelled B's, and the next aging visit removed B although it had been
  hit outside the window. Only writes of the insert engine and aging now
  cancel write-backs, and only those to the way that they write.
- The insert engine skipped a handed-over way as a victim but left its
  activity bit clear, so a later aging visit removed a flow that had been
  hit in time. The insert engine now writes each handed way that it keeps
  back with the activity bit set.
- An engine write cancelled every write-back to its set. A flow hit
  between aging's writes to two ways lost its write-back to the write of
  the other way, and the next visit removed it. The insert engine's write
  to a free way did the same to a hit on an idle flow in R+5. Cancellation
  is now per way, aging's decision for a way is final only at its write
  grant, and a write-back waits in the buffer while the set is locked.

The writer of the models had to fix these points, which the RTL follows:
the decision is registered in R+4 and the first write is granted in R+6;
the lock is released when the last write is granted, or at the decision
when nothing is written; a client whose read is blocked by the other
engine's lock does not take the slot, because a waiting insert would
otherwise stop aging from writing and both would stall; a waiting
write-back is handed over when the lock is taken, with its word to the
insert engine and as a mark on its way to aging; aging acts on a way only
until that way's write is granted, and a hand-over in the cycle in which
the arbiter chooses that write stops the grant; aging releases the lock
when a hand-over takes the last way it still had to write. Aging can be
held off by back-to-back inserts to one set, so the progress check shows
that every command can finish, not a bound.

Timing budgets
--------------

Targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
also at the fast corner. The core clock has 30 ps of setup and 8 ps of
hold uncertainty, which leaves 911 ps of the period for setup paths.
Figures that rest on the SRAM Liberty views are estimates, because those
views are typical only. Sign-off derates such instances by 10%, which is
included below.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so what
is left inside the slice is the period less the outside budget and the
uncertainty. It must hold the input or output buffer, the wire to the port
register, that register's setup or clock to output, and the register's
own distance from the mean clock arrival.

=========================  =====  ==========  =============================
Interface                  Edge   Outside     Left inside
=========================  =====  ==========  =============================
``hdr_`` in and out        west   612 ps      299 ps
``res_`` in and out        north  423 ps      488 ps
``miss_``, ``ins_``        east   518 ps      393 ps
``reg_`` (``reg_clk``)     south  2 ns        1,970 ps of the 4 ns period
``scan_``, ``rst_n``       south  40%         535 ps in ``func``
=========================  =====  ==========  =============================

The west edge is the tight one. The decapsulation engine ends in its byte
aligner, beyond the packet buffer, so the header bus arrives after 65% of
the cycle. A scan flop at the slow corner needs 25 ps to 45 ps of setup
and has 55 ps to 70 ps of clock to output. That leaves the 299 ps enough
for a buffer and a short wire in the west band and nothing more. An enable
(``hdr_valid`` and ``hdr_ready``) fanned out to 545 flops would take
five buffer levels and a mux in front of every flop, about 200 ps at the
slow corner, and the data bits would have to wait for it. So every header
bit and ``hdr_ready`` meets a flop right at the west edge. The capture
registers load every cycle with no enable and ``hdr_valid`` is qualified
one stage later.

The minimum input delay is 0, so at the fast corner an input path needs
about 20 ps (flop hold plus 8 ps) to meet hold. Where the input buffer and
wire fall short, repair adds one delay cell, which the setup budget above
absorbs.

Read cycle
~~~~~~~~~~

The read cycle (G+1) starts at the macro clock, which comes early,
and ends at the read registers in the north band. The wire runs from the
farthest read pin of a south-row macro through the channel and over the
north row.

===================================================  ============
Item                                                 ps
===================================================  ============
Period less setup uncertainty                        911
Smallest macro clock lead at the slow corner         +21
Macro clock to output, 218 ps with 10% derate        −240 (est.)
Depth mux                                            −35
Wire and buffers to the read register, about 170 um  −80
Read register setup                                  −45
Slack                                                532 (est.)
===================================================  ============

The 1,536 bits that leave the read registers get two whole cycles for
ECC and compare, so the read side has room to spare.

Arbiter cycle
~~~~~~~~~~~~~

The arbiter cycle (G, and every slot B cycle) runs from the registered
requests through the decision, the address and write-data selects and the
wire to the farthest macro pin. It is the tight internal cycle, because
the early macro clock is charged to it.

===================================================  ============
Item                                                 ps
===================================================  ============
Period less setup uncertainty                        911
Largest macro clock lead at the slow corner          −68
Macro setup, 50 ps with 10% derate                   −55 (est.)
Request register clock to output                     −65
Left for decision, selects and wire                  723 (est.)
Wire and buffers to the farthest pin, about 200 um,
fanout of twelve macros                              −150
Left for the decision and the selects                573 (est.)
===================================================  ============

The chip enable also drives the macro's clock gate. Its setup counts at
the gate's clock pin, which sits one gate delay ahead of the macro clock
pin, so the enable has about 15 ps less than the address. The gate is
placed beside its macro to keep that difference at one cell.

Early macro clock
~~~~~~~~~~~~~~~~~

The macros are clocked ahead of the registers on branches of their own,
so that their 50 ps hold (typical view, an estimate) is met without chains
of hold buffers. Hold is tightest at the fast corner, so the lead is aimed
there. Once the tree is built, the clock-tree stage connects each macro's
clock gate higher up its branch of the tree, by whole buffer levels and at
most five, at the level that brings the macro's clock pin nearest to 30 ps
ahead of the registers' mean arrival at the fast corner. A new buffer
(``BUFx4f_ASAP7_75t_L``) joins the gate to that level. The finished
layouts of release 1.2 (runs 62 and 63, run record Release 1.2), whose
clock trees are release 1.1's, give these leads on the registers' mean,
with the range over the 15 macros:

=======  ================================  ================================
Corner   Base                              Narrow
=======  ================================  ================================
SS       39.6 ps (20.8 to 67.7 ps)         43.0 ps (25.6 to 77.9 ps)
FF       27.1 ps (15.0 to 39.2 ps)         26.1 ps (16.3 to 47.1 ps)
=======  ================================  ================================

The Read cycle and Arbiter cycle tables take the two ends of the base
outline's range at the slow corner.

With a 30 ps lead, a macro input must arrive at least 28 ps after the
register clock at the fast corner (50 ps hold and 8 ps uncertainty, less
30 ps). A short input from a scan flop takes about 26 ps and one from a
strong driver about 15 ps, and either can miss. After the tree and its
electrical repair, the clock-tree stage puts one delay cell
(``BUFx2_ASAP7_75t_L``) in front of each macro input that still misses
hold, and prints their number in its log. In release 1.1's layouts,
which release 1.2 keeps, it put one in the base outline and nine in the
narrow one. The hold repair that follows covers any miss that is left.

The timing report of each layout stage from the clock tree on prints the
lead at its corner without judging it, in the ``macro lead`` line of its
summary (reports/cts_fast_summary.rpt, for example). No check holds the
lead to a range. Sign-off's hold and setup checks at the macro pins cover
what the lead is for.

Memories
--------

Every macro sits behind a wrapper (``kl_sram_*``) that gates the macro
clock with ``kl_clock_gate`` (enable on the chip enable, test enable on
``scan_en``) and drives the macro's chip enable low while ``scan_en`` is
high. All macro pins are on one long edge on M4.

=========================  ======================  =====  ============
Use                        Macro                   Count  Size (um)
=========================  ======================  =====  ============
Flow table, 512 sets       ``fakeram7_256x256``    12     33.25 x 84.0
Application class          ``fakeram_256x64``      1      16.72 x 42.0
Marking                    ``fakeram7_256x32``     1      8.36 x 42.0
Insert queue, 64 commands  ``fakeram7_64x256``     1      33.25 x 46.8
=========================  ======================  =====  ============

The application-class and marking macros are read once per result and
take register accesses in cycles without a lookup read. The insert queue
is written once per command taken and read once per command started.
The macros cover 36,125 um2, or 39,378 um2 with their 1 um halos. The
layout scripts find them by instance path. The flow-table wrappers are
``u_sram_d0`` and ``u_sram_d1`` inside the instance of way *w*, whose
name contains the way index, and the macro inside each wrapper is
``u_mem``. The small macros are ``u_marker.u_sram_class.u_mem``,
``u_marker.u_sram_mark.u_mem`` and
``u_flow_table.u_insert.u_sram_queue.u_mem``.

Clocks, resets and test
-----------------------

=============  ===========  =======================================
Clock          Period       Mode
=============  ===========  =======================================
``clk``        941 ps       ``func`` (``scan_en`` = 0)
``reg_clk``    4 ns         ``func``, unrelated to ``clk``
both           10 ns        ``shift`` (``scan_en`` timed), 100 MHz
=============  ===========  =======================================

Only the register port crosses between the clocks. Its request and
acknowledge, and the levels by which each side sees the other in or out of
reset, cross through two-flop synchronizers (``kl_sync``). The address and
data are held stable under the handshake, so they are sampled without a
synchronizer. Every crossing path, and each reset input on its way to the
first stage of its synchronizer, gets ``set_max_delay`` of one core period
with ``-ignore_clock_latency`` and no hold check. No other path between
the clocks exists.

Resets
~~~~~~

Each reset input goes through its own ``kl_reset_sync``, three plain flops
(``stage1`` to ``stage3``) on the domain's clock. No register in the design
has an asynchronous set or clear. The first two stages synchronize the
input, and two resets come out:

====================  ====================  ======================  ========================
Core domain           Register-port domain  Value                   Resets
====================  ====================  ======================  ========================
``core_port_rst_n``   ``regp_port_rst_n``   ``stage2``              Port handshake registers
``core_rst_n``        ``regp_rst_n``        ``stage2 | stage3``     All other control state
====================  ====================  ======================  ========================

The port handshake registers are ``hdr_ready``, ``ins_ready``,
``res_valid``, ``miss_valid`` and ``reg_ack``, with the copies that the
logic reads (``ready_copy`` of ``hdr_ready`` and ``port_full`` of
``miss_valid``). Counting edges as in the Kluang-IFC interface, Resets,
the port reset is low after edge 2, so the port registers are cleared at
edge 3. The logic reset follows one edge later, and the logic is reset from
edge 4. The last transfer that a port can complete is therefore at edge 3,
into logic that is not yet in reset, and what it carries is then cleared
with the rest of the state. No port accepts a transfer while the logic
behind it is in reset. Both resets rise at the second edge after the reset
input rises, so the release is the same for ports and logic. Valid bits,
pointers, counters and state machines are reset by the logic reset, and
data registers are not reset.

The shortest reset pulse is 4 cycles of the domain's own clock. The port
registers are then cleared at edges 3 to 6 and the logic is reset at edges
4 to 6. A pulse of one cycle would clear the port registers and leave the
logic running.

``reg_ack`` is a single register. It rises at an edge where ``reg_req``
is high on the pin and the access is answered, and it stays high until
``reg_req`` is sampled low. ``reg_req`` is taken from the pin rather than
from its capture register, because a requester may withdraw its request as
its own reset begins, and ``reg_ack`` must then not rise.

No reset crosses between the domains except through a synchronizer. The
core sees a register-port reset as ``regp_port_rst_n`` through
``u_req_sync``. We cross the port reset rather than ``regp_rst_n``
because it is a single flop, with no gate to glitch, and because it falls
one ``reg_clk`` cycle before the register side's last possible launch, so
the core has disarmed before that launch reaches it. ``armed`` falls less
than 4 ns after ``regp_port_rst_n``. In the shortest reset the register
side sees it low from edge 5 and runs again only at edge 7, so it cannot
launch on an ``armed`` left over from before the reset.

The register side sees a core reset as ``core_up`` low through
``u_ack_sync``. ``core_up`` stays low through the reset and the 256-cycle
sweep, far longer than a ``reg_clk`` period, so the register side always
sees a core reset and PORT_STATUS bit 0 is always set by it. The register
side answers a core access only when it sees ``xack`` and ``core_up`` high
together. Such an acknowledge belongs to an access that the core finished
by edge 3 of any reset that followed, so the access is complete and the
reset clears its effect like all core state. Such an acknowledge can rise
up to 5 ``reg_clk`` cycles after ``rst_n`` falls. If the register side sees
``core_up`` low first, it lowers ``xreq`` and launches the access again
once ``core_up`` and ``armed`` are high, which is after the sweep. A
request first raised while the core is in reset or sweeping waits for the
same condition. The core raises ``armed`` only when it is idle and sees
the request low, so it never takes the level of an old request for a new
one. The idle state of the handshake equals its reset state on both sides,
so a reset of one side neither repeats nor misdirects an access, and the
requester sees exactly one ``reg_ack`` for each request.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register is a scan register, in 16 chains. The ``reg_clk``
registers form chain 15 on their own and the ``clk`` registers are
spread evenly over chains 0 to 14. The chain lengths come from the netlist
at RTL freeze. ASAP7 scan flops have no reset, and no register needs one,
because every reset in the design is synchronous and reaches its registers
through their D inputs. The reset synchronizers are scan flops like the
rest, so test patterns control both resets. The tester holds both reset
inputs high during shift.

The ``shift`` mode covers scan test with both clocks at 10 ns. In it
``scan_en`` is a timed input of ``clk`` with the 4 ns budget of every
input of that mode, so the switch between shift and capture is checked
at the scan enable of every register and at the test enable of every
clock gate, on both clocks. The scan paths and the functional paths are
timed alike at that period. In the functional mode ``scan_en`` is held
at 0.

Every clock gate is an ASAP7 ICG cell with its test enable on
``scan_en``. The RTL instantiates only the 15 macro gates, behind
``kl_clock_gate`` (``ICGx1_ASAP7_75t_R``), each enabled by its macro's
chip enable, because the macro Liberty charges clock power on every edge.
From release 1.1 on, synthesis adds 208 ``ICGx2_ASAP7_75t_L`` gates in
front of register banks (see Register clock gating). Synthesis ties their
test enable low. When the layout flow swaps the flops for scan flops, it
connects the test enable of every gate to ``scan_en`` and removes the
tie cells, so every register shifts while ``scan_en`` is high, and in
capture the gates follow their functional enables. The floorplan check's
rule gate-test-enables fails a layout in which any gate takes its test
enable from anything but ``scan_en`` through buffers, and its bad input
(gate_no_se) unhooks one gate's test enable.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 gates only the 15 macro clocks, so its 14,960 registers take
every edge of their clock, although most of them load only when their
unit has work. Release 1.1 puts register banks behind clock gates to save
that clock power. Function, rate, latency, ports, pins and outlines stay
as they are, and nothing seen at the ports or in the registers of the
Kluang-IFC interface changes.

The RTL stays frozen at commit 046c504, and synthesis makes the gates from
the RTL's own load conditions. Where 16 or more register bits of one clock
share a load enable, synthesis drops their enable multiplexers and clocks
them through an ``ICGx2_ASAP7_75t_L`` whose enable is that load condition,
with at most 64 bits behind one gate. The enable is thus what the RTL
writes, with resets, register-write clears and the clearing sweep
included, and the testbench, coverage and mutants of release 1.0 apply
unchanged. A hand-written enable could lose a term that the testbench
never exercises (a counter clear by register write, say) and every
simulation would still pass. Synthesis also writes hints, its record of
the steps from the RTL to the netlist, and with them the equivalence check
proves the gated netlist equal to the frozen RTL, so a lost term fails the
proof. We use the LVT gate of twice the smallest drive so that a bank of
16 registers needs no buffer below its gate and the tree above stays as
deep as release 1.0's.

The netlist of runs 47 and 48 has 208 gates in front of 11,639 of the
14,960 registers: 197 gates on ``clk`` for 11,184 registers and 11 on
``reg_clk`` for 455. A gate has 16 to 64 registers behind it, 56 on
average, and synthesis kept no enable multiplexer behind a gate. The
macro gates are as in release 1.0.

Gated registers
^^^^^^^^^^^^^^^

The table gives the gates and gated registers of each unit, counted as in
Size, with their load rate and estimated saving. The load rate is the
share of clock edges at which a gate is open in the workload run on this
netlist (``make load-rates``), weighted by the registers behind each
gate. The saving is computed as in Clock gating estimate, from run 32's
power table of the base outline.

======================  =====  ==========  =====  ===========
Unit                    Gates  Registers   Load   Saving (mW)
                               gated       rate
======================  =====  ==========  =====  ===========
Header capture          14     885         0.410  0.94
802.11 conversion       13     788         0.410  0.84
Parser                  6      369         0.410  0.39
Hash                    4      212         0.410  0.23
Context buffer          24     1,352       0.051  2.34
Slot arbiter            13     673         0.129  1.08
Six ways                52     3,068       0.475  2.97
Hit select              0      0
Insert engine           23     1,170       0.002  2.14
Aging                   5      278         0.117  0.45
Marker                  1      37          0.058  0.06
Result                  15     857         0.410  0.91
Miss port               21     1,176       0.273  1.55
Register port           17     774         0.005  0.81
Reset synchronizers     0      0
Total                   208    11,639      0.279  14.71
======================  =====  ==========  =====  ===========

The saving comes to 14.71 mW in the base outline (10.73 mW of register
clock pins and 4.17 mW of leaf clock tree, less 0.19 mW for the gates)
and 14.85 mW in the narrow one. The sign-off limit of 101.0 mW needs
7.64 mW and 7.75 mW from run 32's 108.6 mW and 108.8 mW. Against the
trial netlist of Clock gating estimate, the gated registers are nearly
the same (11,639 against 11,644), but they sit behind 208 gates of at
most 64 registers instead of 748, which draw 0.19 mW instead of about
0.7 mW. The enable multiplexers of the gated registers and the buffers
that serve only them drew about 1.7 mW in run 32, and that is not in the
saving. A first sign-off power check of a gated base layout (run 41, on
an earlier gated netlist) read about 94.8 mW (run record Register clock
gating). The sign-off runs of the final netlist read 94.5 mW in the base
outline (run 48) and 94.5 mW in the narrow one (run 55), where the
narrow clock tree's 8.3 mW is 0.4 mW over the base's.

The rates come from the simulator's workload run on the gate-level
netlist (29,311 cycles of ``clk``, 129 new background flows), so from
slightly different traffic than run 32's activity, as noted in Clock
gating estimate. Hit select has no gate, because its registers load at
every edge. The miss port's descriptor register (``u_miss.port_desc``,
four gates) is open at 99.2% of the edges and saves next to nothing.
The gate of the aging engine's interval timer
(``u_flow_table.u_aging.timer_q``, 24 registers) saves nothing either,
because the timer counts at all but 3 of the 29,311 edges.

Registers on the free-running clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Of the 14,960 registers, 3,321 have no gate. A register counts as gated
when its clock pin is driven by one of the gates that synthesis added,
through buffers. The synthesis settings keep some registers on the
free-running clock by name, together with the registers of two lists
that release 1.0's sign-off timing (run 32) gave, one for each outline.
Both lists apply to the one netlist, because both outlines are built from
it. The base outline's list has 3 registers whose clock the ECO delayed
for useful skew, 65 at either end of a path with less than 15 ps of
setup slack and 6 with less than 10 ps of hold slack, 71 in all, since a
few are in two of these groups. The narrow outline's list has 10 for
setup and 8 for hold, 18 in all, and none for skew. Three registers are
on both lists, so the lists name 86 registers. With the ten name
patterns of the settings, synthesis keeps 96 names on the free-running
clock. Putting those registers behind a gate
would take their skew away or add variation to a path that closed with
less than that to spare.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Group
     - Registers
     - Why no gate
   * - West capture registers (``u_hdr_rx.cap_*``) and ``hdr_ready``
     - 545
     - Named. They load at every edge by design (see Port budgets).
   * - Synchronizers (``u_req_sync``, ``u_ack_sync``)
     - 10
     - Named
   * - Reset synchronizers
     - 6
     - Named
   * - Register-port handshake (``xreq``, ``xack``, ``core_up``,
       ``armed``)
     - 4
     - Named
   * - Release 1.0's timing lists
     - 84
     - Listed: slot arbiter 30, hit select 25, way 3 9, way 4 6, way 5 1,
       insert engine 9, aging 2, register port 2. The other 2 of the 86
       are west capture registers.
   * - Register port's access copy (``write_core``, ``addr_core``,
       ``wdata_core``, ``key_core``, ``app_core``) and read data
       (``reg_rdata``)
     - 270
     - Their D pins end the crossing's ``set_max_delay`` paths, and
       synthesis keeps the multiplexer of an enable on a path with a
       timing exception.
   * - Load enables of fewer than 16 bits
     - 384
     - Too few bits to pay for a gate
   * - Late or untimed load enables
     - 0
     - Kept on their multiplexer. This netlist has none.
   * - Every other register
     - 2,018
     - No load enable that synthesis could use: pipeline registers that
       load at every edge, counters, masks
   * - Total
     - 3,321
     -

The first six groups are counted register by register from the netlist.
The last three together are the 2,402 ungated registers left. Their split
is synthesis' own count, from its log, because a mapped netlist no longer
shows which load enable a register had. By unit those 2,402 are: insert
engine 766, register port 708, slot arbiter 527, hit select 265, marker
51, aging 39, six ways 18, miss port 9, header capture 8, hash 4, result
4, conversion 2 and parser 1. The largest are the event counters of the
register port (561), the insert engine's write word and error-injection
mask, the east port registers of the insert engine, and the response and
compare keys of the arbiter.

Only 29 of the 86 listed registers have a load enable at all (22 of the
base list and 7 of the narrow one), so the timing lists cost few gated
registers.

Clock tree
^^^^^^^^^^

A gate's clock pin is not a sink like a register's, because the
registers behind it see the clock later by the gate's delay and the
subtree below it. Handled as a plain sink, a bank behind a 120 ps subtree
would arrive 120 ps late at SS and about 72 ps late at FF, and a short
path into it would miss hold by about 63 ps. So one call of the tree
builder builds the subtree behind each gate together with the tree
above, counts the subtree's delay as the insertion delay of the gate's
clock pin, and balances the registers behind gates with the free-running
ones. Skew and latency are measured at the registers, behind the gates,
never at the gate pins. After the tree, the clock-tree stage writes each
gate's subtree delay at SS and FF (reports/cts_subtrees.tsv), and the
stage reports split latency and skew between gated and ungated registers
at each corner. The macro branches and their lead are built as in release
1.0.

Placement puts each gate where its nets pull it, between its enable logic
and its bank. Two other ways were tried and dropped (run record Register
clock gating). Building the subtrees first and the tree above in a second
call (run 39) gave 18 levels, 524 ps of mean latency and −127 ps of setup
slack at the clock-tree stage, against 13 levels, 412 ps and −1.5 ps for
the single call (run 38). Moving each gate to the centroid of its bank
(run 40) cost 45 ps of latency and 63 ps of setup slack.

The banks of one enable spread over the die (44 x 50 um on average, 68
of the 208 over 100 um of half-perimeter), so most of the gated tree's
wire lies below the gates: 41.5 mm of its 51.7 mm of clock-net
half-perimeter in the narrow outline. The base outline's tree keeps the
tree builder's double-spacing rule on half of its levels. The narrow
outline's tree has no such rule, since with it the channels between the
macro pairs had no room left for signals (runs 49 and 51, run record
Release 1.1's narrow outline).

Enable timing
^^^^^^^^^^^^^

The latch of a gate closes at the rising edge of the gate's own clock
pin, which comes earlier than its bank's clock by the gate and the
subtree below it. An enable launched by a register at the common clock
arrival therefore has the period less the following:

===================================================  ============
Item                                                 ps
===================================================  ============
Period                                               941
Gate clock ahead of its bank (gate and subtree)      −120
Launching register clock to output                   −55
Variation on the 120 ps after the clock paths part   −6
Gate setup                                           −30
Setup uncertainty                                    −30
Left for the enable logic and wire                   700
===================================================  ============

The 120 ps is the plan's allowance for a gate and its subtree. The
subtree table of the clock-tree stage gives each gate's own figure, and
sign-off times each enable with its real clock arrivals. The variation is
5% OCV on the unshared 120 ps. Where a gate splits the clock paths of two
neighbouring registers higher up the tree than in release 1.0, their data
path gets the same kind of variation (about 0.05 x 2 x the extra unshared
delay), which closure pays like any other. Hold on an enable is easy,
because the gate's early clock works in its favour. Synthesis keeps the
multiplexer of an enable that is clearly late or untimed, and sign-off
times every enable as a clock-gating check.

The layout constraints do not repair setup from ``scan_en`` to the gates'
test enables, nor any path from ``scan_en`` to the ``reg_clk``
registers. In the layout's merged constraints the first would be timed
as gating checks against the gates' early clock at the functional
period, and the second as a crossing to an unrelated clock. ``scan_en``
switches only in scan test, and sign-off's ``shift`` mode times both at
100 MHz. The hold of the ``clk`` gates' test enables and the paths to
the ``clk`` registers' scan enables stay timed in the layout.

Register port
^^^^^^^^^^^^^

Banks in the ``reg_clk`` domain are gated on ``reg_clk``: the register
side's copy of a request (key, address, application ID, write data and
write flag), the key value and the scratch word, 455 registers behind 11
gates. The core-side access copy and the register side's read data stay
on the free-running clock, as above, and the crossing constraints and the
sign-off configuration keep their endpoints, the D pins of the same
registers.

Equivalence
^^^^^^^^^^^

``make equiv`` proves the placed netlist of the CI flow, gates and scan
included, equal to the frozen RTL with synthesis' hints. ``make
test-equiv`` ties low, in a copy, the enable of the gate in front of the
core's read data (``u_regport.rdata_core[0]``), and the same proof must
find the difference: no answer within the time budget fails the test as
well. It runs outside CI. On the placed netlist of run 41, an earlier
gated netlist than that of runs 47 and 48, the proof passed in 97 s, and
on its cut copy it ended without a proof within its time budget after 544
s (run record Register clock gating). On the placed netlist of the final
RTL and synthesis (commit 344c3d6, and again at commit 1d10b6d) the cut
copy ended with the difference found, and with the time budget cut to 20 s
in a scratch copy it ended without an answer and the test failed.

Floorplan
---------

The floorplan follows the data flow. Headers enter in the west band,
lookups go up to the arbiter in the north band and down into the macro
field, read data come back north, and results leave through the north
edge. The east band holds only the east port logic, so it can give up a
strip at the shrink.

.. code-block:: text

               north: res_ pins
     +-------------------------------------------------------------+
     | north band: arbiter, read registers, ECC and compare x6,    |
     | hit select, small macros, context buffer, result registers  |
     +------+---------------------------------------------+--------+
     | west |  W0 | ch | W1  W2 | ch | W3  W4 | ch | W5  |  east  |
     | band |  d1 | A  | d1  d1 | B  | d1  d1 | C  | d1  |  band  |
     | hdr_ |  W0 | ch | W1  W2 | ch | W3  W4 | ch | W5  |  miss_ |
     | pins |  d0 | A  | d0  d0 | B  | d0  d0 | C  | d0  |  ins_  |
     +------+---------------------------------------------+--------+
     | south band: register port, aging, counters                  |
     +-------------------------------------------------------------+
               south: reg_, scan_, clocks and resets

The macro field has two rows of six columns, one way to a column, depth 1
in the north row and depth 0 in the south row. A ``fakeram7_256x256`` in R0
has its pins on the west edge, read outputs in the bottom 37 um and
address, enables and clock in the top 5 um. The columns are paired face
to face across three channels (W0 and W1 across A, W2 and W3 across B, W4
and W5 across C). The west column of a pair is placed MY and the east one
R0, and the pairs stand back to back with only their halos between them.
Both rows keep the same orientation. The north row's address pins then sit
next to the north band, and the south row's sit at the row boundary, so
every address is within one row height of the arbiter. The depth mux
stands in each channel between the two rows' read pins, and read data (256
bits a way) run north over the north row on M5 to M7.

The west band holds the capture registers, converter, parser and hash.
The south band holds the register port, aging and the counters. The
three small macros stand in the north band, never in the east band.

Pins
~~~~

================  ======  =====  ==========================================
Edge              Pins    Layer  Interfaces
================  ======  =====  ==========================================
West              545     M4     ``hdr_``
North             514     M3     ``res_``
East              516     M4     ``miss_``, ``ins_``
South             116     M3     ``reg_``, ``scan_``, clocks and resets
================  ======  =====  ==========================================

Pins of one bus are placed in bit order. North and south pins lie west of
the narrow outline's east edge with a margin of at least 5 um, so they keep
their exact places at the shrink. East pins move west with the edge and
keep their order and layers, and the narrow outline spreads them over the
edge. Pins stay on M3 and M4 because the supply
straps take M5 and M6 up to the edges. Each M5 strap pair has via stacks
down to the rails of the edge rows, so north and south pins keep 0.15 um
clear of every pair, and an east edge that would cut through a pair moves
east past it.

Outline
~~~~~~~

Utilization counts over the area that macros and halos leave free. The
base outline is at 46% and the narrow one at 55%, so the core area is the
cell area over 0.46 plus the macro area with halos, and the strip is the
cell area times (1/0.46 − 1/0.55) over the core height. The figures below
use the first estimate of 8,500 um2 of cells after scan, clock tree and
repair, which give a first outline of about 285 um by 205 um. They are
replaced by the measured cell area at RTL freeze, when the outline is
fixed (next section).

=======================================  ==============  =================
Quantity                                 Rule            First estimate
=======================================  ==============  =================
Free area                                cells / 0.46    18,478 um2
Core area                                free + macros   57,856 um2
Macro field height, two rows with halos  2 x 86 um       172 um
North and south bands together                           33 um
Core height                                              205 um
Core width                               area / height   282 um
Strip                                    see above       15 um
Narrow core width                        width − strip   267 um
=======================================  ==============  =================

Across the width, the six columns with halos take 211.5 um and the three
channels at least 10 um each. The west band needs about 12 um for its
registers alone. The east band is the strip plus about 5 um for its own
cells at 55%, so no macro or halo moves at the shrink. What is left over
goes to the channels.

The small macros are 42 um to 46.8 um tall and do not fit the north band
of the first estimate, so the floorplan puts them at the top of the west
band, beside way 0, where the band is as tall as the field. They stay west
of the narrow edge either way.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen at commit 046c504, which carries every RTL change that
the runs and the second review called for. Runs 9 and 12 (see the runs
table) built the layout from it in a floorplan sized from the routed area
of run 7, a growth of 1.18 over the scan netlist. After routing and the
ECO, run 12 held 12,241 um2 of standard cells and tap cells, fill aside,
and run 13 built the same layout again in one pass from an empty clone.
The outline was fixed as those runs built it. From here on the floorplan
takes the figures below as given, and only prints the utilization that a
netlist gives in them, so a later netlist or setting change moves neither
the outline nor the pins.

=======================================  ==========================  ============
Quantity                                 Rule                        Fixed
=======================================  ==========================  ============
Cells and taps, routed                   run 12                      12,241 um2
Core height                              south 11.654 + rows 172.0   209.250 um
                                         + north, on rows
Core width                               west 46.123 + field 235.5   314.010 um
                                         + east, on sites
Core area                                width x height              65,707 um2
Macros with 1 um halos                   15 macros                   39,378 um2
Free area                                core − macros               26,329 um2
Utilization                              cells / free                46.5%
Strip                                    (free − cells / 0.55)       19.5 um
                                         / height
Narrow core width                        width − strip, on sites     294.516 um
Kept edge                                see below                   293.461 um
=======================================  ==========================  ============

The die equals the core (no margin). The strip removes the free area that
takes the same cells from 46.5% to 55.0%, and rounds up to 19.494 um of
whole sites. Every north and south pin, macro, halo and port-register strip
stays west of the kept edge less the 5 um pin margin, in both outlines. The
kept edge is where the strip rule of the previous section put the narrow
edge for the floorplan's own estimate of 12,075 um2 of cells, so it lies
1.06 um west of the narrow outline's edge. The field's east halo ends at
281.7 um. The floorplan check fails on a die other than the fixed one.

Narrow outline
^^^^^^^^^^^^^^

The narrow outline is the fixed base outline less the strip of 19.494 um
on its east edge. The new edge stands clear of
the M5 strap pairs, as the base edge does. The pins are not placed again.
Every west, north and south pin's shape is copied from the base layout's
DEF. The east pins keep their layer, shape and order from south to north,
move west by the width of the strip, and are spread evenly over 100 um
around the base's middle, 0.192 um apart from y = 102.012 um. Packed into
50 um of the edge as in the base, their input buffers and capture
registers stood in the 12.8 um band at over twice the west band's power
density, and the supply dropped 2.9% there (run 17).

=======================================  =================  =================
Quantity                                 Base (run 32)      Narrow (run 32)
=======================================  =================  =================
Core width                               314.010 um         294.516 um
Strip                                                       19.494 um
Core height                              209.25 um          209.25 um
Free area                                26,329 um2         22,250 um2
East band                                32.3 um            12.8 um
Cells and taps, routed                   12,241 um2         12,218 um2
Utilization                              46.5%              54.9%
=======================================  =================  =================

The macros, halos, bands other than the east one, and the straps west of
the edge are those of the base. In the narrow outline the paths from the
key compare register into hit selection missed by up to 38 ps at the
router's default price for speed, and a higher price closed them for 0.5
points of utilization (runs 14 and 15 in the runs table). With that price
and the spread east pins, the narrow layout held 216 um2 more cells and
taps than the base and routed at 56.0% (run 23). Its ECO now sizes cells
down again on paths with slack beyond the ECO's margin, and repairs once
more on the new wires, which brings it to 54.9% at +6.6 ps of setup slack
(runs 29 and 31).

Power
-----

Standard-cell rails are on M1 and M2. M5 (vertical) and M6 (horizontal)
straps cover the whole core, macros included, and reach the macros' M4
supply stripes from M5. M7 and M8 straps above them form the slice's
supply pins, which the chip grid feeds. Straps are laid from the west edge
at fixed pitches, so the narrow grid is the base grid cut at the new edge,
with one more M5 pair in the east band. The band's rails start at the
field's east halo, and the first regular pair east of it is up to 5 um
away, so their west ends are fed from one side. In the narrow band that
end dropped 1.98% even with the east pins spread (run 19), so the narrow
floorplan adds a pair at the first place east of the halo that keeps
clear of the north and south pins (x = 282.258 um).
Signals use M2 to M7, and the strap pitch over the north row leaves
enough M5 and M7 tracks for the read data.

Channel C's rails had the same kind of end. They start at way 4's halo
(x = 238.46 um), and the regular pair nearest to that end stands over the
halo and stops 0.3 um short of them, so their west ends were fed only
from the pair 5 um east. In run 32 that end of one row held the base's
VDD peak, 1.88%, and the narrow outline's two peaks sat at the same end
of other rows. Release 1.1 adds one more M5 pair at channel C's west end
in both outlines. The power grid script finds the channels from the
placed flow-table macros, and puts the pair at the first site 0.15 um
east of the rails' end where its via stacks keep clear of the north and
south pins, within half the pair pitch of that end (VSS at 238.626 um
and VDD at 238.818 um). The narrow outline's east band pair uses the
same search.

The static IR drop must stay under 2% on each rail, measured from the
slice's M7 and M8 pins. The chip grid's own drop adds to it and is
budgeted in the Kluang-IFC integration notes. Sign-off adds 4 mW for each
flow-table macro and 1.5 mW for each other macro to the macros' Liberty
power, 52.5 mW in all, so the drop it reports is somewhat pessimistic.

Runs 33 (base) and 34 (narrow) built the new pair on release 1.0's
netlist, so that its effect is recorded apart from the clock gates (run
record "One more M5 pair at channel C's west end"). The sign-off
command's IR check gives the worst drop of each rail:

=======  ====  ====================  ======================
Outline  Rail  Run 32, release 1.0   Runs 33 and 34, pair
=======  ====  ====================  ======================
Base     VDD   1.88% (13.1 mV)       1.20% (8.4 mV)
Base     VSS   1.27% (8.9 mV)        1.04% (7.3 mV)
Narrow   VDD   1.51% (10.6 mV)       1.01% (7.1 mV)
Narrow   VSS   1.24% (8.7 mV)        1.04% (7.3 mV)
=======  ====  ====================  ======================

The worst drop is now 1.20% in the base and 1.04% in the narrow outline,
against 1.88% and 1.51%, which leaves 0.80 and 0.96 points of margin under
the 2% limit instead of 0.12 and 0.49. Over the first micrometre of
channel C's rows the base's VDD drop fell from 13.1 mV to 3.0 mV. The new
peaks sit at other rail ends that hold clock buffers, and the channel A
west end and the rail ends at the small macros' halos keep their one-sided
feeds. Only the grid, power and IR checks ran on these two layouts.
On release 1.1's gated netlist, whose workload draws 94.5 mW, sign-off
read 1.54% on VDD in the base (run 48, at the west end of the east band,
which has no extra pair in the base) and 1.05% on both rails in the
narrow outline (run 55, in channel C).

The macro Liberty charges 1.345 pJ on each clock edge plus 0.129 mW of
leakage. An ungated macro would thus draw about 3.0 mW at 1.0625 GHz,
twice the figure for a small macro. With the clocks gated by the chip
enable, a flow-table macro enabled in about a quarter of the cycles draws
about 0.84 mW. The application-class and marking macros are enabled in
about 40% of the workload's cycles and draw 1.27 mW and 1.35 mW in run 32.
These are estimates from the typical views. The account below gives both
parts, the Liberty power with the workload's activity and the added
figures.

Workload power
~~~~~~~~~~~~~~

Sign-off computes power at the typical corner from the routed layout and
the activity of the testbench's workload run (``+test=workload``, 29,311
cycles of ``clk`` in 27,581 ns, reset and clearing sweep included). Run
32, the release run of release 1.0, gives 108.6 mW in the base outline
and 108.8 mW in the narrow one. ``make power-by-unit SIGNOFF_DIR=...``
(scripts/power_by_unit.py) splits such a figure by kind of cell and by
unit, from the run's table of instance power and its routed netlist. It
fails unless its sums give every power figure of the sign-off report, and
``make test-power-by-unit`` checks that it fails on a power table cut
short.

=========================================  ===========  ===========
Part (mW)                                  Base         Narrow
=========================================  ===========  ===========
Figure that sign-off adds for the macros   52.5         52.5
Macros, Liberty power                      13.2         13.2
Registers (14,960)                         21.5         21.6
Clock tree and the 15 macro clock gates    9.3          9.5
Other logic                                12.1         12.0
Total                                      108.6        108.8
=========================================  ===========  ===========

The registers draw 20.5 mW of internal power, and nearly all of it comes
from their clock pins. A register whose output never changes in the
workload still draws 1.33 uW on ``clk`` (0.31 uW on ``reg_clk``), so the
clock pins of the 14,960 registers take 19.5 mW whether the registers
load or not. Of the clock tree's 9.3 mW, 7.7 mW is in the 680 leaf
buffers and the nets that they drive to the clock pins, and the 15 macro
clock gates draw 0.02 mW together.

Clock gating can't reach the 52.5 mW that sign-off adds for the macros,
because it is a fixed figure for the IR drop and does not follow the
activity. Nor can it reach much of the macros' own 13.2 mW, whose clocks
are already gated by their chip enables. What it can reduce is the
register clock pins and the leaf clock tree, about 27 mW of the 56.1 mW
that the cells draw.

Clock gating estimate
~~~~~~~~~~~~~~~~~~~~~

The estimate was made before synthesis changed, from a trial synthesis of
the frozen RTL with clock gating. That is the synthesis script of release
1.0 with synthesis' own clock-gating command added, for
``ICGx1_ASAP7_75t_R`` cells on enables of 16 bits or more. It gave 748
gates for 11,644 register bits, besides the 15 macro gates that the RTL
instantiates, and 45,471 cells against 61,731 without gating (macros
included).

The load rate of a gate is the share of its clock's rising edges at which
its enable is high. ``make load-rates NETLIST=...``
(scripts/load_rates.py) writes a probe from the netlist's list of gates,
compiles it beside the testbench and runs the workload run on the
gate-level netlist. The probe counts the rising edges of each clock and
of each gate's output, and the rate is their ratio over the whole run,
the same window as the sign-off power. Note that this simulator and the
one inside sign-off draw different random streams from the same seed (129
new background flows against 135, in the same 11,000 windows), so the
rates come from slightly different traffic than run 32's activity.
The rates of the 15 macro gates agree with run 32's activity within 0.004.

A unit's saving is the clock-pin power of its gated registers times one
less their load rate, plus each register's share of the leaf buffer and
net that drive it times one less the rate, less the gates' own power. We
fitted a gate's own energy over the 15 macro gates of run 32 as 0.37 fJ
plus 1.81 fJ times its load rate in each cycle, so an idle gate on
``clk`` draws about 0.4 uW. The table gives the registers of release 1.0
by unit from run 32 (base outline) and the estimate for the trial netlist.

======================  =========  ========  ======  =====  =====  ======
Unit                    Registers  Register  Gated   Gates  Load   Saving
                                   (mW)      bits           rate   (mW)
======================  =========  ========  ======  =====  =====  ======
Header capture          1,438      2.70      885     55     0.410  0.89
802.11 conversion       790        1.24      788     51     0.410  0.80
Parser                  370        0.55      369     24     0.410  0.37
Hash                    216        0.35      212     14     0.410  0.21
Context buffer          1,352      1.77      1,352   88     0.051  2.31
Slot arbiter            1,230      1.99      675     43     0.128  1.06
Six ways                3,102      4.31      3,084   198    0.475  2.79
Hit select              290        0.53      0       0
Insert engine           1,945      2.85      1,177   77     0.002  2.13
Aging                   319        0.42      256     16     0.034  0.45
Marker                  88         0.12      37      2      0.058  0.06
Result                  861        1.26      857     55     0.410  0.86
Miss port               1,185      1.65      1,176   75     0.273  1.50
Register port           1,768      1.80      776     50     0.005  0.81
Reset synchronizers     6          0.01      0       0
Total                   14,960     21.55     11,644  748    0.278  14.25
======================  =========  ========  ======  =====  =====  ======

The saving comes to 14.3 mW in the base outline (10.8 mW of register
clock pins and 4.2 mW of leaf clock tree, less 0.7 mW for the gates) and
14.4 mW in the narrow one. The target of at most 101.0 mW in both
outlines needs 7.6 mW and 7.8 mW, which leaves about 6.6 mW for
registers that end up without a gate. The six ways alone account for
2.8 mW of the estimate. The registers that release 1.1 keeps on the
free-running clock by name (the west capture registers, ``hdr_ready``, the
synchronizers, the reset synchronizers and the register-port handshake)
have no gate in the trial netlist either. Registers kept ungated for
timing will cost their share. The 15 gates of the miss port's
descriptor register (``u_miss.port_desc``) are enabled in 99% of the
cycles and cost about 0.03 mW more than they save, so that register is
better left on the free-running clock. The tree above the gates, which drives 748
gate clock pins instead of 11,644 register clock pins, is left out, so
that part of the estimate is conservative.

Removing the enable multiplexers saves more, but we have only a rough
estimate of it, and it is not in the figures above. In run 32, 9,835 of
the 11,644 registers that the trial gates have their D input driven by a
cell that also reads the register's own output. These cells draw 0.29
mW, and the buffers and inverters that serve nothing but them draw 1.42
mW, about 1.7 mW in all (2.1 mW in the narrow outline). Some of those
buffers carry data that must still reach the registers, so the real
saving will be smaller.

The same estimate for the netlist of release 1.1 is in Register clock
gating, Gated registers.

Release 1.2 ECO
---------------

Release 1.2 changes one rule of the register port (Kluang-IFC interface,
Register map, ECC_INJECT). A decision of the insert engine clears the two
flip enables only when no ``ECC_INJECT`` write was performed in the core
in the cycle before it. The engine applies the flips that it registered a
cycle earlier, so such a write is not yet part of them and stays armed
for the next command that writes. One register,
``u_regport.inject_written``, holds that condition for a cycle.

The change is an ECO on release 1.1's routed layouts. The RTL in rtl/
stays frozen, so that make rebuilds those layouts, and
eco/ecc_inject_written.patch carries the RTL change and the testbench
test that goes with it. ``make eco-layout`` applies the patch to a copy of
the sources in build/eco/src/, synthesizes that copy, and runs
flow/eco_inject.tcl on the finished database of the outline. The script
adds four cells:

====================================  ===========  ==========================================
Cell                                  Master       Function
====================================  ===========  ==========================================
``u_regport.inject_written$_DFF_P_``  ``SDFHx1``   The register, in ``inject_a_en``'s scan
                                                   chain just ahead of it
``eco_inject_reset``                  ``NAND2x2``  ``core_rst_n``, from stages 2 and 3 of the
                                                   core reset synchronizer
``eco_inject_load``                   ``AND2x2``   The register's input: an ``ECC_INJECT``
                                                   write in ``CORE_EXEC``, out of reset
``eco_inject_clear``                  ``AO21x1``   The new load condition of ``inject_a_en``
                                                   and ``inject_b_en``
====================================  ===========  ==========================================

The frozen cells that the script connects to are found by name and
checked for their kind, so a netlist whose gate numbers moved stops the
stage. Every other cell stays locked while the new ones are legalized,
only the nets whose pins changed are routed again (12 in each outline),
and the finishing stage lays the fill again. The configurations
signoff/kluang_ifc_eco.toml and signoff/kluang_ifc_narrow_eco.toml judge
the ECO's layouts against the patched sources and their synthesis, with
the same limits and a ``[frozen]`` table that holds placement, pins and
outline to the frozen layouts. The frozen netlist made the register's
input from the same write decode as ``inject_a``'s load, so the new paths
are short. On the extracted wires of the ECO stage the worst setup and
hold of the design did not move in either outline.

Verification and sign-off
-------------------------

A reference model in SystemVerilog comes before the RTL and computes, for
each window, the result word and miss descriptor, and for each register
access its answer, from this page and the Kluang-IFC interface. The
self-checking testbench is written from these documents by someone other
than the RTL's author, compares everything the slice sends, and checks
the latency bound and that no handshake completes during a reset. Its
runs are listed below.

==========================  ================================================
Run                         What it checks
==========================  ================================================
``+test=workload``          Sustained traffic at full rate with hits, misses,
                            inserts and aging, measures the rate and gives the
                            activity for power
``+test=parse``             Conversion and parsing of every address form, QoS,
                            HT control, VLAN, IPv4 options and fragments, IPv6,
                            unsupported and malformed windows
``+test=reset_core``        Core reset in mid-traffic and in the middle of a
                            register access, first header in the first cycle
                            after the sweep, full rate after the reset
``+test=reset_reg``         Register-port reset in the middle of an access, an
                            access in the first cycle after the release
``+test=aging_handover``    Hits around an insert read of the same set, the
                            hand-over window, the second model counterexample
``+test=key_race``          Delete by key against an insert into a full set, two
                            inserts of one key, an insert against a miss, the
                            first model counterexample
``+test=ecc``               Injected single and double errors, raw reads, the
                            all-zero word, and ``ECC_INJECT`` writes among
                            streaming inserts at every cycle of the decision
                            period
``+test=registers``         Register map, table writes during traffic
``+test=backpressure``      Credits held back, ``miss_ready`` low, a full insert
                            queue, write-back drops
==========================  ================================================

The two Murphi models run with ``make model`` outside CI. Each must
finish within five minutes. A model that takes longer is cut down and
this page then says what it leaves out.

Sign-off is the installed command, run from the project root as
``signoff run signoff/kluang_ifc_eco.toml`` for the base outline and
``signoff run signoff/kluang_ifc_narrow_eco.toml`` for the narrow one,
which judge the layouts of the release 1.2 ECO (see Release 1.2 ECO). Its
limits are the locked targets, and the outline joins them at RTL freeze.
CI runs ``--only lock,design,bench,coverage,mutants`` of the base
configuration on every landing, then the flow through global placement,
the equivalence check of that netlist against the RTL, and ``--early`` on
the placed database.
The project's own scripts cover what the command does not measure:

- utilization over the free area, for both outlines,
- the SLVT share (at most 25% of cells),
- clock skew and insertion delay,
- a scan shift simulation through every chain,
- a short four-state simulation in which no control output is unknown
  after reset,
- the floorplan rules (pin sides, keep-outs, macro orientation, chains,
  routing layers, and the kept edges of the narrow outline).

``make signoff`` rebuilds the base outline from a clean checkout, makes
the ECO on it, and runs the command and these scripts on the result.
``make signoff OUTLINE=narrow`` builds the base layout, then the narrow one
from its pins and the ECO on it, and signs off the narrow one. A miss
stays in the pending list (tb/pending) with its figure until it is fixed.

Reference documents
-------------------

R. Lepage, *Méthode co-design (logiciel/matériel) d'identification et
d'auto classification des protocoles de haut niveau* (a hardware and
software co-design method for identifying and classifying high-level
protocols), M.Sc. thesis, Université du Québec à Montréal, December 2002,
sections 2.3.1 and 2.4. It is the source for media flows whose five-tuples
are announced by call setup before their first packet.
