Kluang-IFC interface
====================

Kluang-IFC classifies the frames of one ingress slice. A header window
enters on the west edge, the classification result leaves on the north
edge, misses go east to the slow path and flow installs come back from the
east. A register port on the south edge reaches the tables and counters.
This page gives what is seen at those ports, fully enough to check the
slice from outside. The pipeline and floorplan are in the Kluang-IFC
specification.

All ports of one interface belong to one clock. ``WAYS`` is 6 in this
release; the ID register reports it.

Clocks and resets
-----------------

=============  =====  ========================================================
Port           Dir    Description
=============  =====  ========================================================
``clk``        in     Core clock, 941 ps (1.0625 GHz)
``reg_clk``    in     Register-port clock, 4 ns, asynchronous to ``clk``
``rst_n``      in     Core reset, active low, asynchronous to ``clk``
``reg_rst_n``  in     Register-port reset, active low, asynchronous to ``reg_clk``
``scan_en``    in     Scan shift enable, 0 in functional mode
``scan_in``    in     [15:0] scan chain inputs
``scan_out``   out    [15:0] scan chain outputs
=============  =====  ========================================================

Each reset must stay low for at least 4 cycles of its own clock. Both
resets are synchronized inside the slice, and every output changes only
on a rising edge of its own clock, in reset too. The handshake outputs of
a domain are cleared by the third rising edge of its clock after the reset
input falls, counting the first edge at which the input is low as the
first. The domain leaves reset on the second rising edge after the reset
input rises, so it works normally from the third. The two resets are
independent, and either may be asserted alone at any time. What each reset
does at the ports is given under Resets below.

``scan_en`` must be 0 in functional mode. While it is 1 the macros are
disabled, so the slice does not work and its outputs carry scan data.

Header input (west)
-------------------

===================  ===  ====================================================
Port                 Dir  Description
===================  ===  ====================================================
``hdr_valid``        in   A beat is offered
``hdr_ready``        out  The slice takes a beat in this cycle
``hdr_data``         in   [511:0] 64 bytes of the header window
``hdr_last``         in   Marks the second beat of a window
``hdr_wlan_id``      in   [3:0] WLAN of the frame, with the first beat
``hdr_sta_idx``      in   [11:0] station index, with the first beat
``hdr_len``          in   [13:0] 802.11 frame length in bytes, with the
                          first beat
===================  ===  ====================================================

A beat is transferred in each cycle in which ``hdr_valid`` and
``hdr_ready`` are both high. A window is exactly two beats: bytes 0 to 63
in the first, bytes 64 to 127 in the second. Byte *i* of a beat is
``hdr_data[8*i+7:8*i]``, so byte 0 of the window (the low byte of the
802.11 frame control field) is ``hdr_data[7:0]`` of the first beat. The
beat after a first beat is always taken as the second beat. ``hdr_last``
must be 0 on the first beat and 1 on the second. A window whose second
beat has ``hdr_last`` low is still processed, and its result is marked
malformed. ``hdr_wlan_id``, ``hdr_sta_idx`` and ``hdr_len`` are read with
the first beat only.

A beat with ``hdr_last`` high that is taken where a first beat is expected
is dropped. It gets no lookup, result, miss descriptor or count, and it
uses no credit, although ``hdr_ready`` treats it like a first beat and
takes it only while a credit is free. This is what happens to the second
beat of a window whose first beat was lost in a core reset (see Resets),
so the windows after it pair correctly.

``hdr_len`` counts the bytes of the decrypted 802.11 frame from the frame
control field to the end of the payload, without FCS. Bytes of the window
beyond ``hdr_len`` may hold anything. The parser reads them as 0.

``hdr_ready`` comes from a register. It is low while the core is in reset
and during the clearing sweep, and it rises in the first cycle after the
sweep. It is also low while no credit can be reserved for the window's
result (see the result output). Once the first beat of a window has been
taken, ``hdr_ready`` may still drop before the second beat, and the second
beat then waits. The sender may hold ``hdr_valid`` high with no gap, and
with credits available the slice takes one window every two cycles.

Result output (north)
---------------------

===============  ===  ========================================================
Port             Dir  Description
===============  ===  ========================================================
``res_valid``    out  A result word is sent in this cycle
``res_data``     out  [511:0] result word
``res_credit``   in   The ingress returns one credit in this cycle
===============  ===  ========================================================

Every window taken gets exactly one result, and results leave in the order
in which their first beats were taken. ``res_valid`` is high for one cycle
per result and has no ready: each result uses one credit. The credit pool
is 16. At reset the slice's credit count is loaded with 16. Each cycle in
which ``res_credit`` is high adds one credit, counted from the second
rising edge of ``clk`` after ``rst_n`` rises and through the clearing
sweep. A credit returned while the count is already 16 is ignored. The
first beat of a window is taken only when a credit can be reserved for its
result, so results never wait.

The ingress pipeline must reset its credit state together with the core
reset and must return no credit before the third rising edge of ``clk``
after ``rst_n`` rises.

Latency is counted from the cycle in which the first beat is taken to the
cycle in which its ``res_valid`` is high, with the second beat taken in the
next cycle. It is 13 or 14 cycles, depending on the flow-table slot phase,
and never more than 16.

Result word
~~~~~~~~~~~

=============  ===============================================================
Bits           Field
=============  ===============================================================
143:0          Rebuilt 802.3 header, 18 bytes, byte *i* at bits 8i+7:8i:
               destination address, source address, the VLAN tag (0x8100
               and TCI) when the frame has one, ethertype. Without a VLAN
               tag the header is 14 bytes and bytes 14 to 17 are 0.
               All 0 when the frame has no LLC/SNAP header.
159:144        802.3 frame length in bytes (``hdr_len`` - 802.11 header
               length + 6), 0 when the frame was not converted
167:160        L3 offset: byte offset of the IP header in the window, 0 if
               none
175:168        L4 offset: byte offset of the TCP or UDP header in the
               window, 0 if none
176            Hit
177            VLAN tag present
178            IPv4
179            IPv6
180            TCP
181            UDP
182            IPv4 options present (IHL above 5)
183            IPv4 fragment (MF set or fragment offset not 0)
184            Not looked up (unsupported frame)
185            Malformed
186            Corrected single-bit error in a way of the set read
187            Uncorrectable error in a way of the set read
191:188        0
197:192        DSCP
199:198        0
202:200        User priority
207:203        0
211:208        Application class
215:212        0
223:216        Application ID (0 on a miss)
227:224        WLAN ID
231:228        0
243:232        Station index
247:244        0
250:248        Hit way (0 on a miss)
255:251        0
264:256        Set index
271:265        0
287:272        Result sequence number, from 0 after reset, wrapping
415:288        Remote address (key field)
431:416        Source port
447:432        Destination port
455:448        IP protocol
511:456        0
=============  ===============================================================

Frame conversion and parsing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame control field is bytes 0 and 1 of the window. A frame is
converted when its type is data (type 2) and its subtype has no "no data"
bit (subtype bit 2 clear). The 802.11 header length is 24 bytes, plus 6
when both To DS and From DS are set, plus 2 for a QoS subtype (subtype bit
3), plus 4 more when a QoS frame has the Order bit set (HT control). The
802.3 addresses come from the address fields:

=======  =========  ===================  ===================
To DS    From DS    Destination          Source
=======  =========  ===================  ===================
0        0          Address 1            Address 2
1        0          Address 3            Address 2
0        1          Address 1            Address 3
1        1          Address 3            Address 4
=======  =========  ===================  ===================

Address 1 is bytes 4 to 9, address 2 bytes 10 to 15, address 3 bytes 16
to 21 and address 4 bytes 24 to 29. The LLC/SNAP header follows the 802.11
header. It must be AA AA 03 00 00 00 or AA AA 03 00 00 F8, and its last two
bytes are the ethertype (most significant byte first). When the ethertype
is 0x8100 the next two bytes are the TCI and the two after them the inner
ethertype, which the parser follows. A second tag is not followed.

The parser then takes IPv4 (ethertype 0x0800, version 4) or IPv6 (0x86DD,
version 6):

- IPv4: IHL from the low nibble of the first byte. The protocol is byte 9,
  the destination address bytes 16 to 19. The L4 header starts IHL x 4
  bytes after the IP header. A fragment with a fragment offset other than
  0 has no L4 header: its ports are 0, and the TCP and UDP flags are 0.
- IPv6: the next header is byte 6 and the destination address bytes 24 to
  39. The L4 header starts 40 bytes after the IP header. Extension headers
  are not followed.
- TCP (6) and UDP (17) give the source port (bytes 0 and 1 of the L4
  header) and the destination port (bytes 2 and 3). Another protocol gives
  ports of 0.

A frame is unsupported when it is not converted, has no valid LLC/SNAP
header, or carries neither IPv4 nor IPv6. It is malformed when its
second beat has ``hdr_last`` low, its IPv4 IHL is below 5, its IP version
disagrees with the ethertype, or the end of the L4 ports (or, without
ports, of the IP header) lies beyond ``hdr_len`` or beyond the 128-byte
window. Unsupported and malformed frames are not looked up: they get hit
0, class 0 of their WLAN, and no miss descriptor. Their header fields are
given as far as they were parsed. Their set index is free, and so are the
L3 and L4 fields of a frame whose IHL is below 5 or whose IP version
disagrees with the ethertype.

Lookup key
~~~~~~~~~~

The key is 185 bits, in this layout wherever it appears:

=========  ====================================================================
Bits       Field
=========  ====================================================================
11:0       Station index (``hdr_sta_idx``)
15:12      WLAN ID (``hdr_wlan_id``)
16         IP version: 0 IPv4, 1 IPv6
24:17      IP protocol
40:25      Source port
56:41      Destination port
184:57     Remote address: the IP destination address. An IPv4 address sits
           in bits 88:57 with the upper bits 0. Address bytes are taken
           most significant first, so the first address byte is the top
           byte of the field.
=========  ====================================================================

Ports are taken most significant byte first, as they stand in the header.

The set index is a CRC-9 of the key with the polynomial
x^9 + x^4 + 1: starting from 0, for each key bit from bit 184 down to bit
0, the register is shifted left by one and, when the bit shifted out of
bit 8 differs from the key bit, XORed with 0x011. The top set bit selects
the macro of a way and the low eight bits address it.

A header whose key is found in a valid entry hits. Its application ID
selects one word of the application-class table, and the WLAN ID selects
a 4-bit class in it (bits 4w+3:4w for WLAN w). A miss uses class 0. The
marking table, addressed by {WLAN ID, class}, gives DSCP (bits 5:0) and
user priority (bits 8:6).

Miss output (east)
------------------

===============  ===  ========================================================
Port             Dir  Description
===============  ===  ========================================================
``miss_valid``   out  A miss descriptor is offered
``miss_ready``   in   The slow path takes it in this cycle
``miss_data``    out  [255:0] miss descriptor
===============  ===  ========================================================

A descriptor is transferred in each cycle in which ``miss_valid`` and
``miss_ready`` are both high, and ``miss_data`` holds still until then.
Every looked-up header that misses makes one descriptor. The slice holds
4 descriptors, the one on ``miss_data`` included. A descriptor that finds
the queue full is dropped and counted (``MISS_DROPS``), because lookups
never stall.

=========  ====================================================================
Bits       Field
=========  ====================================================================
184:0      Key
193:185    Set index
207:194    0
223:208    Miss sequence number: counts every miss from 0 after reset,
           whether sent or dropped, so a gap shows a drop
237:224    ``hdr_len`` of the frame
255:238    0
=========  ====================================================================

Insert input (east)
-------------------

==============  ===  =========================================================
Port            Dir  Description
==============  ===  =========================================================
``ins_valid``   in   A flow command is offered
``ins_ready``   out  The slice takes it in this cycle
``ins_data``    in   [255:0] flow command
==============  ===  =========================================================

A command is transferred in each cycle in which ``ins_valid`` and
``ins_ready`` are both high. ``ins_ready`` comes from a register. It is low
during core reset and the clearing sweep, while the insert queue (64
commands) is full, and in the cycle after one in which it was high with 63
commands in the queue. Commands are carried out one at a time, in the
order in which they were taken. The engine reads the queue only in a cycle
that follows one without a transfer. Apart from that, the time from a
command's transfer to its write is free. A slow path that offers a command
in every cycle therefore fills the queue before the engine starts the
first.

=========  ====================================================================
Bits       Field
=========  ====================================================================
1:0        Command: 0 insert or update, 1 delete, 2 and 3 ignored and counted
           as ``BAD_COMMANDS``
9:2        Application ID
194:10     Key
255:195    Ignored
=========  ====================================================================

Flow commands
~~~~~~~~~~~~~

An insert reads the key's set and writes one way. It updates the way that
already holds the key, else takes the lowest invalid way, else the lowest
idle way (valid, activity bit clear, and not kept active by a hit, see
below), else fails and counts ``INSERT_FAILS``. The entry it writes is
valid, active, with the command's application ID. ``INSERTS`` counts new
entries and ``UPDATES`` updated ones. A delete clears the way that holds
the key (``DELETES``), or counts ``DELETE_MISSES`` when no way does.

An entry whose word has an uncorrectable error never matches and counts as
invalid for an insert.

Table entry
~~~~~~~~~~~

Each flow-table word is 256 bits: 247 data bits ``d`` and 9 check bits.

==========  ===================================================================
Bits        Field
==========  ===================================================================
0           Valid
1           Active (the activity bit)
9:2         Application ID
194:10      Key
246:195     0
254:247     Hamming check bits c[7:0]
255         Overall parity
==========  ===================================================================

Data bit ``d[j]`` has the code position p(j), the j-th number (from 0) of
1 to 255 that is not a power of two. Check bit c[i] is the XOR of every
``d[j]`` whose p(j) has bit i set. The overall parity is the XOR of all 247
data bits and the eight check bits. An all-zero word is therefore an
invalid entry with a correct code. On a read, a non-zero syndrome with an
overall parity error is a single error at that position and is corrected.
A zero syndrome with a parity error is an error in the parity bit and is
also corrected. A non-zero syndrome without a parity error is an
uncorrectable error. Corrected data are used and counted, and they are
written back only when the entry is next written.

Register port (south)
---------------------

==============  ===  =========================================================
Port            Dir  Description
==============  ===  =========================================================
``reg_req``     in   Request, a level
``reg_write``   in   1 for a write
``reg_addr``    in   [11:0] register word address
``reg_wdata``   in   [31:0] write data
``reg_ack``     out  Acknowledge, a level
``reg_rdata``   out  [31:0] read data, valid while ``reg_ack`` is high
==============  ===  =========================================================

The port is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
keeps them stable until ``reg_ack`` is high. The slice performs the access
once and raises ``reg_ack``. The requester then drops ``reg_req``, and the
slice drops ``reg_ack``. The next request may start once ``reg_ack`` is
low.

Counting the first rising edge of ``reg_clk`` at which ``reg_req`` is
sampled high as edge 1, ``reg_ack`` rises at edge 2 for a port register.
For a core register it rises at edge 5 or 6, and for APP_CLASS and
MARKING at edge 6 or 7, when the core is out of reset and past its sweep.
The range comes from the phase of the two clocks at the synchronizers of
the crossing. After a register-port reset these figures hold for a request
first sampled at the fourth edge at which ``reg_rst_n`` is sampled high or
later, and once the core has finished an access that the reset met (see
Resets). A request first sampled before that edge is acknowledged no later
than one first sampled at it. A flow command also waits for the insert
engine to finish the command in progress and then for its slot B cycles,
and a raw read waits for a slot B. Both get slot B in the arbiter's order
(see the Kluang-IFC specification, Slot arbitration).

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
and are acknowledged. Bits outside the listed fields read 0 and ignore
writes. "Core" registers need the core; "port" registers are answered in
the register-port domain.

==========  ================  ======  =====  ==================================
Address     Name              Access  Where  Description
==========  ================  ======  =====  ==================================
0x000       ID                RO      port   0x4B49 in 31:16, ``WAYS`` in 15:8,
                                             version 0x01 in 7:0
0x001       PORT_STATUS       RO      port   Bit 0: the core was reset since
                                             this register was last read.
                                             Cleared by the read. A
                                             register-port reset clears it.
0x002       SCRATCH           RW      port   Reset 0
0x008-00D   KEY0-KEY5         RW      port   The key of a flow command, bits
                                             32k+31:32k in KEYk (bits above
                                             184 ignored). Reset 0
0x00E       CMD_APP           RW      port   Bits 7:0: application ID of a
                                             flow command. Reset 0
0x00F       KEY_CMD           WO      core   Write: bits 1:0 as the command
                                             field of the insert port. The
                                             command goes to the insert
                                             engine with KEY0-5 and CMD_APP,
                                             and the access is acknowledged
                                             when it is done. Reads 0
0x010       KEY_STATUS        RO      core   Result of the last register flow
                                             command: bits 2:0 are 0 none, 1
                                             inserted, 2 updated, 3 deleted, 4
                                             set full, 5 not found, 6 bad
                                             command, and bits 10:8 the way
                                             written, 0 when none is
0x011       ECC_INJECT        RW      core   Test only. Bit 8 flips the bit of
                                             the stored 256-bit word numbered
                                             by bits 7:0, bit 24 the one
                                             numbered by bits 23:16 (two flips
                                             of one bit cancel). The flips go
                                             into the word of the next insert,
                                             update or delete, from either
                                             port, that writes a word and is
                                             decided after this write has taken
                                             effect (two core cycles after it
                                             is performed). A command already
                                             being decided while this write is
                                             performed may or may not take
                                             them, but exactly one word does.
                                             Bits 8 and 24 are cleared after
                                             that word is written, and bits 7:0
                                             and 23:16 keep their values. A
                                             command that writes nothing (an
                                             insert into a full set, a delete
                                             of a missing key) leaves them set
0x020       CONTROL           RW      core   Bit 0: aging enable. Reset 0
0x021       AGE_INTERVAL      RW      core   Bits 23:0: cycles from one
                                             aging visit to the next. Reset
                                             4096
0x022       STATUS            RO      core   Bit 0: clearing sweep running
                                             (never seen, since core accesses
                                             wait for it). Bits 14:8:
                                             insert-port commands taken and not
                                             yet started by the engine
0x030       RAW_SEL           RW      core   Bits 8:0 set, bits 12:9 way. A
                                             write reads that word of the flow
                                             table as stored into RAW_DATA
                                             before the acknowledge. A way of
                                             WAYS or above reads as 0
0x038-03F   RAW_DATA0-7       RO      core   The word read, bits 32k+31:32k
                                             in RAW_DATAk
0x040       HEADERS           RO      core   Windows taken
0x041       HITS              RO      core   Lookups that hit
0x042       MISSES            RO      core   Lookups that missed
0x043       MISS_DROPS        RO      core   Descriptors dropped, queue full
0x044       UNSUPPORTED       RO      core   Unsupported frames
0x045       MALFORMED         RO      core   Malformed frames
0x046       WRITEBACKS        RO      core   Hit write-backs written
0x047       WRITEBACK_DROPS   RO      core   Write-backs dropped
0x048       INSERTS           RO      core   New entries written
0x049       UPDATES           RO      core   Entries updated
0x04A       INSERT_FAILS      RO      core   Inserts into a full set
0x04B       DELETES           RO      core   Entries deleted
0x04C       DELETE_MISSES     RO      core   Deletes that found no entry
0x04D       ECC_CORRECTED     RO      core   Corrected errors, each way of
                                             each lookup read
0x04E       ECC_UNCORRECTED   RO      core   Uncorrectable errors, likewise
0x04F       AGED_OUT          RO      core   Entries invalidated by aging
0x050       BAD_COMMANDS      RO      core   Commands 2 and 3
0x400-5FF   APP_CLASS         RW      core   Entry = address bits 8:1
                                             (application ID). Bit 0 = 0:
                                             classes of WLANs 0-7 (bits 31:0),
                                             1: WLANs 8-15 (63:32). A write to
                                             a low half only loads a holding
                                             register (0 after a core reset).
                                             Every write to a high half writes
                                             the whole entry from it, so an
                                             entry is written low half first.
                                             Reads return the half from the
                                             table
0x600-6FF   MARKING           RW      core   Entry = {WLAN ID, class}: bits
                                             5:0 DSCP, 8:6 user priority,
                                             31:9 kept but unused
==========  ================  ======  =====  ==================================

Counters are 32 bits, wrap, and are cleared by the core reset only. The
tables are all zero after the clearing sweep.

Aging
~~~~~

When CONTROL bit 0 is set, the aging engine visits sets 0, 1, 2 and so on
to 511 and then starts again, one set every AGE_INTERVAL cycles (or as
soon as the previous visit has finished, if that is later). A visit reads
the set and then, for each way, clears the activity bit of a valid entry
that has it set, and invalidates (writes zeros to) a valid entry that has
it clear or an entry with an uncorrectable error. Each invalidation counts
in ``AGED_OUT``. The cleared entries are written from corrected data, so a
visit also removes single-bit errors from them.

The first visit comes AGE_INTERVAL cycles after CONTROL bit 0 is set.
Writing it 1 again changes nothing. Clearing it lets a visit in progress
finish, and setting it again resumes at the next set. A new AGE_INTERVAL
applies at once. The next visit then starts when that many cycles have
passed since the last one started, or at once if they already have.

A hit writes the activity bit back when it is clear, so a flow without
packets is removed on the second visit after its last packet, unless the
hit of that packet is lost. A visit leaves a way alone when a hit on it
reaches aging before aging's write to that way. Only a hit whose lookup
reads the set just before that write is lost to aging (see the Kluang-IFC
specification, Hand-over and its window). A hit is also lost when a newer
write-back replaces its write-back in the buffer (counted in
``WRITEBACK_DROPS``), and its flow is then removed at the next visit
unless another packet hits it first.

Resets
------

Edges below are rising edges of the domain's own clock, and edge 1 is the
first at which the reset input is sampled low. A transfer completes at an
edge where its valid signal, and its ready signal where it has one, are
sampled high.

Core reset alone (``rst_n`` low, ``reg_rst_n`` high):

- ``hdr_ready``, ``ins_ready``, ``res_valid`` and ``miss_valid`` are
  cleared by edge 3 and are sampled low from edge 4 on. A transfer can
  still complete at edges 1 to 3 and at none after them.

  ==============  ============================================================
  Port            Transfers at edges 1 to 3
  ==============  ============================================================
  ``hdr_``        Taken and lost, like every window whose result has not
                  been sent by edge 3
  ``ins_``        Taken and lost, like every queued command
  ``res_``        Complete result words of windows taken before the reset
  ``miss_``       Complete descriptors
  ==============  ============================================================

- Counters and configuration return to their reset values, and the result
  and miss sequence numbers restart from 0.
- When the reset falls between the two beats of a window, the first beat
  is lost. The second beat, if it is sent after the reset, is dropped as a
  beat with ``hdr_last`` high where a first beat is expected (see Header
  input), and the windows after it pair correctly.
- After the release the slice clears all three tables (the clearing
  sweep, 256 cycles). ``hdr_ready`` and ``ins_ready`` rise in the first
  cycle after the sweep, at most 270 cycles after ``rst_n`` rises.
- A register access that needs the core and is pending, or arrives, while
  the core is in reset or sweeping is held without acknowledge and is
  performed once after the sweep, in the core's new state. The exception
  is an access that the core finished by edge 3. It may still be
  acknowledged up to 5 ``reg_clk`` cycles after ``rst_n`` falls, and the
  reset then clears its effect like all core state (a read returns the
  value from before the reset). Either way the requester sees exactly one
  ``reg_ack``, and a core reset never lowers a ``reg_ack`` that has risen.
  Port registers answer as usual. PORT_STATUS bit 0 is set.

Register-port reset alone (``reg_rst_n`` low, ``rst_n`` high):

- ``reg_ack`` is cleared by edge 3 of ``reg_clk`` and is sampled low from
  edge 4 until the release. It can still rise at edge 1 or 2, for an
  access that was answered with ``reg_req`` high. Port registers return to
  their reset values.
- An access in flight may or may not have been performed in the core. The
  core finishes that access and its side of the handshake, and waits for
  the register side to come out of reset before taking another access. The
  register side launches no new access until the core has finished, so an
  acknowledge from the old access never answers a new request.
- A request that the requester drops before ``reg_ack`` rises, as it may
  when it is reset together with the port, is not acknowledged.
- The core keeps working. Traffic on the other ports is not disturbed.
- A request that is high in the first ``reg_clk`` cycle after the release
  is performed once and acknowledged.

Requests meeting on one resource
--------------------------------

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Two lookups to one set                 Both read the table. A write-back of the
                                       first that lands before the second's
                                       read is seen by it. Otherwise both may
                                       write their activity bits back. A
                                       write-back sets only the activity bit
                                       of its own way, so it never cancels
                                       another write-back.
Write-back against an insert, aging    A write by the insert engine or aging
or register-port command on one set    cancels only the write-backs to the
                                       way that it writes: those of lookups
                                       in flight that read the set before it,
                                       and a waiting one. A write-back to a
                                       set locked by the insert engine that
                                       forms before the engine's decision, or
                                       is waiting when the lock is taken, is
                                       handed to the engine, which does not
                                       evict that way and writes it back
                                       with the activity bit set, under its
                                       lock. A write-back to a set locked by
                                       aging marks its way, which aging then
                                       leaves alone unless that way's write
                                       has already been granted. Every other
                                       write-back to a locked set, the marked
                                       ones included, waits and is written
                                       after the lock is released. Apart from
                                       a replacement in the buffer (last
                                       row), a hit is lost only when the
                                       holder's write to that very way is
                                       granted between the lookup's read and
                                       its write-back (see the Kluang-IFC
                                       specification, Hand-over and its
                                       window).
Lookup against a write to its set      A lookup reads the word written in the
                                       write slot just before it. A lookup of
                                       a set locked by a read-modify-write
                                       sees the data before the pending write.
Insert racing a delete by key          Commands from the insert port and the
                                       register port go through one engine, one
                                       at a time, under the set lock. They act
                                       in the order the engine takes them. When
                                       both wait, the register command goes
                                       first.
Two inserts of one key                 The second updates the entry written by
                                       the first.
A miss during the insert of its key    A lookup that reads the set before the
                                       insert's write misses and sends a miss
                                       descriptor; one that reads after it
                                       hits.
Insert against aging on one set        The engine that reads the set first
                                       holds its lock. The other waits until
                                       the lock is released and then reads the
                                       set afresh.
Register write to APP_CLASS or         Results whose table read comes after
MARKING during traffic                 the write use the new value. Which
                                       headers in flight see it is free.
Register access during or right after  Held until the core is out of reset
a core reset                           and the sweep has ended, then
                                       performed once. An access that the
                                       core finished before the reset
                                       reached it may be acknowledged during
                                       the reset instead, and the reset
                                       clears its effect (see Resets).
Register access during or right after  Not acknowledged from edge 3 of the
a register-port reset                  reset until the release. A request in
                                       the first cycle after the release is
                                       performed once.
Core reset between the two beats of a  The first beat is lost. A second beat
window                                 sent after the reset is dropped, and
                                       later windows pair correctly.
Write-back against a newer write-back  One write-back waits at a time. A newer
                                       one replaces it, and the older is
                                       dropped and counted in
                                       ``WRITEBACK_DROPS``. The hit of the
                                       older one is lost (see Aging).
=====================================  ========================================
