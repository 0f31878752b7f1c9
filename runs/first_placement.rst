First placements at the SS corner
=================================

Floorplan, power grid, scan swap and stitching, global and detailed
placement of the full design at ``WAYS`` = 6 (``make place``), timed at SS
with 5% OCV on cells and nets, 10% on the macros and 30 ps of setup
uncertainty, with ideal clocks.

The first placement, on the RTL before commit 6380152, missed by 2.3 ps on
one path: the insert engine's key to its set index register. Synthesis had
built the CRC-9 of the 185-bit key as the serial shift it is defined by, 25
gates deep::

    Startpoint: u_flow_table.u_insert.key_q[...]
    Endpoint:   u_flow_table.u_insert.set_q[...]
    slack (VIOLATED)  -2.3

The hash is linear, so every set bit is the XOR of a fixed subset of key
bits. The RTL now writes each set bit as one balanced XOR over its mask
(``set_hash_mask`` in the package), and the path left the list of the worst
paths. The same commit took the sweep flag out of the arbiter's path to the
macro pins by choosing the slot B owner a cycle ahead.

===========================  ==========  ========  ======  =========  ===========
Run                          WNS (ps)    TNS (ps)  Hold    Overflow   Utilization
===========================  ==========  ========  ======  =========  ===========
Before the hash change       -2.3        -2.3      +4.5    0          45.8%
After (commit 1489273 flow)  +29.0       0         +4.9    0          45.8%
===========================  ==========  ========  ======  =========  ===========

The closest paths after the change, all with 29 to 45 ps to spare, were
the SEC-DED decode and correction of each way (16 gates), the overall
parity bit of the write-back and insert words (the deepest XOR tree, with
145 ps of wire across 183 um), the insert port's capture enable (the
capture registers sat next to the queue macro in the west band, 253 um
from the east pins), and the aging interval compare.

Global routing after placement found no overflow. The fullest layer was M6
at 46.5%, 27.9% over all layers. Utilization over the area that macros and
halos leave free was 45.8%.

Not run in this record: clock trees, hold repair, the shift mode beyond a
``check_setup`` on an earlier placement, and the sign-off command.
