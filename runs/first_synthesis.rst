.. ============================================================================
.. first_synthesis.rst: channel count from the first synthesis
.. ============================================================================

=====================================
Run 1: first synthesis and CHANNELS
=====================================

The band RTL at commit ddf0ece was synthesized at the slow corner with the
technology LEF, with ``CHANNELS`` at 6, 8 and 10. The counts are given in
the following table.

==========  ========  ==========  ===========================
CHANNELS    Cells     Registers   Setup estimate at 7.519 ns
==========  ========  ==========  ===========================
6           39,180    7,363       met, +0.19 ns
8           46,227    8,999       met, +0.21 ns
10          53,798    10,635      met, +0.26 ns
==========  ========  ==========  ===========================

The specification plans 17,000 cells for the band at 8 channels, with
1,250 cells a channel. A channel here takes about 3,650 cells: two 32-bit
NCOs with their cycle and chip counts, the two-register code generator,
six 20-bit correlators with their epoch latches, and the core-side word,
base and integral registers. The kit has no flip-flop with a load enable,
so every enabled register bit costs multiplexer cells as well. At 8
channels the units came out as follows: track_channel 2,828 cells each
(plan 1,250), loop_engine 6,726 plus 2,932 in its two solvers (plan
3,000), phase_monitor 6,997 (plan 1,500) and band_regs 6,693.

``CHANNELS`` is set to 6, the value of the accepted range that brings the
band nearest 17,000 cells. No function was cut or padded to approach the
plan. The band stays far from 17,000 cells (2.3 times at 6 channels), so
the specification's size goal is listed in signoff/pending with its
figure, and the band outline and the chip die follow from this netlist
rather than from the plan's estimate.

Note that the locked limits give ``cells = 34000`` for the band and
``26000`` for the chip, twice the specification's 17,000 and 13,000. The
size check alone would pass the band at up to 51,000 cells, so a project
goal in signoff/cmc_band.toml holds the specification's 1.5 x 17,000.
