Trial synthesis at six and seven ways
=====================================

Synthesis of the full RTL at commit 41689f7, once with ``WAYS`` = 6 and once
with ``WAYS`` = 7, with the ``func`` constraints at the SS corner, LVT cells
only (``make synth`` and ``make synth WAYS=7 SYNTH_DIR=build/synth_ways7``).
The parameter is passed to synthesis and the RTL is not edited.

=======  ======  =========  ====================  ============================
WAYS     Cells   Registers  Area with macros      Slack by the synthesis
                            (um2)                 layout estimate
=======  ======  =========  ====================  ============================
6        61,054  14,688     44,647                +2 ps
7        64,033  15,226     50,573                +9 ps
=======  ======  =========  ====================  ============================

Six ways is the count nearer the planned 50,000 cells, so ``WAYS`` stays at
6. Both counts are about a fifth over the plan's estimate of 50,000 and
53,000. Most of the difference is registers: the flow table alone holds
about 6,600 (read, corrected and compare registers of six 256-bit ways,
the write-back buffer and the insert engine's three kept words), and the
west edge captures 545 bits every cycle. The locked cell ceiling is
106,000, so neither count is near it.

An earlier synthesis of the first complete RTL gave 60,708 and 64,388
cells. Its worst placed path was the insert engine's set index, a CRC-9
of the 185-bit key that synthesis had built as a serial chain of 25 gates
(see the first placement record).

The synthesis estimate counts wires, a clock tree and port buffers by
fanout, and the macros by their typical-only Liberty views, so the slack
figures are estimates.
