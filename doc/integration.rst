.. ============================================================================
.. integration.rst: placing the band partition in the chip
.. ============================================================================

=================================
Landfall-CMC integration notes
=================================

The band partition ``cmc_band`` is hardened once and placed four times in
``cmc_chip`` (``u_band0`` to ``u_band3``). It routes Metal1 to Metal5
inside its outline and presents its supplies as TopMetal1 straps. The
chip top places it as a macro from its abstract and timing views and
provides its clocks, resets, power and the registered partner of every
port. Sections cited are those of the Landfall-CMC specification unless
another document is named.

1 Views
=======

The views of the hardened band are built by make from the band's routed
database. None of them is committed. They are listed in the following
table.

====================  ================================================================
View                  Use at the chip
====================  ================================================================
GDS                   merged into the chip's GDS for DRC and LVS
LEF abstract          outline, pins, supply pins and routing blockages for placement
                      and routing
Liberty, slow corner  timing model at 1.08 V and 125 C for setup and hold
Liberty, fast corner  timing model for hold
gate-level netlist    gate-level simulation, equivalence and flat timing
SPEF                  parasitics of the band for flat timing
SDC                   the band's own constraints, for reference in flat timing
====================  ================================================================

The outline is set at first synthesis (see runs/) and is planned at
about 1,150 x 1,200 um (section 8.1). ``CHANNELS`` is the module's own
default and is read from ``BAND_INFO``, so the chip never overrides it.

2 Pins
======

2.1 Signal pins
---------------

The pins lie on two edges of the band's R0 view, as in the following
table. The ports themselves are given in Landfall-CMC ports, registers
and formats, section 1.

=====================  =====================================================================
Edge                   Pins
=====================  =====================================================================
north                  ``adc_clk``, ``adc_i[1:0]``, ``adc_q[1:0]``, ``scan_in[1:0]``,
                       ``scan_out[1:0]``
south, east end        ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``epoch_strobe``,
                       ``epoch_number``, ``cfg_*``, ``res_*``, ``soft_reset``, ``held``
=====================  =====================================================================

In the chip the north edge of every band faces its own pads and the
south edge faces the spine, and the east ends of the four south edges
meet near the die centre.

2.2 Supply pins
---------------

``VDD`` and ``VSS`` are TopMetal1 straps across the whole band, joined
inside it to Metal5 straps and the Metal1 rails. The chip's TopMetal2
straps cross them and connect to every strap. The drop inside the band
is held to its share of the static IR-drop limit, and the chip must keep
the drop from the pads to these pins within the rest (section 10).

3 Placement
===========

The four instances are placed with the positions and orientations of
section 8.2. Each orientation keeps the band's north edge on its own pad
edge, and no other orientation is used. The following rules hold at the
chip.

- The plain channels between bands 0 and 1 and between bands 2 and 3
  are at most 40 um wide.
- A 60 um channel between the partitions and the core ring carries the
  ``core_clk`` trunk, reset and scan wiring.
- The abstract blocks Metal1 to Metal5 over the whole band, and
  TopMetal1 carries its supply straps. Chip signals route around the
  partitions, through the channels and the spine, and only power crosses
  them, on TopMetal2.
- The spine's interface registers sit in the strips beside the SRAM row,
  each facing the south-edge pins of its band.

4 Clocks and resets at the boundary
===================================

4.1 Clocks
----------

``core_clk`` enters each band at its south-edge pin near the die centre,
and the band's own tree runs on from there. The latency of that tree is
given by the band's Liberty view. The chip builds the spine's tree with
the same latency, so that registers on both sides of the boundary meet
within the core skew limit of section 9. The insertion gap must be closed
by the trees and not by hold buffers.

``adc_clk`` enters at the north edge and is driven from the band's
``adcN_clk`` pad alone. The band carries it to its own test clock
multiplexer near its centre, so the chip adds no multiplexer for the
sample clocks. In ``scan_shift`` the band's sample domain runs from the
band's ``core_clk`` pin.

4.2 Resets
----------

``rst_n`` is the raw pad reset. The chip must not synchronize it for the
band, because the band holds its own reset synchronizers in both
domains and bypasses them in ``scan_shift``. It is asserted
asynchronously with the minimum length of section 3.1.

``soft_reset`` comes from ``SOFT_RESET[b]`` through a spine register, and
``held`` goes back to a spine register. The chip uses ``held`` alone to
decide whether a band is addressed and whether it takes part in an
epoch, and answers every access to a held band itself (Landfall-CMC
ports, registers and formats, section 5.2). The band's clock-activity
hold needs nothing from the chip beyond this.

``test_mode`` is static in each mode. ``scan_en`` is driven through a
buffer tree of its own in each level.

5 Ports
=======

Every band port is registered beside its pin, and the chip must register
every partner in the spine. A boundary path then holds one flip-flop,
pin buffering and wire on each side, and it is timed flat across the
hierarchy (section 11.4). The rules for each interface are given in the
following table.

==================  ===========================================================================
Interface           Rule at the chip
==================  ===========================================================================
``epoch_``          one-cycle strobe with its number, from ``epoch_timer`` to all four bands,
                    spaced by ``EPOCH_PERIOD`` (section 1.3)
``cfg_``            one access at a time, with the handshake of Landfall-CMC ports, registers
                    and formats, section 1.1, and never to a held band
``res_``            every result is taken, because the port has no ready. All four bands can
                    deliver in the same cycle, one result every 8 cycles each
``soft_reset``      registered level from ``SOFT_RESET[b]``
``held``            registered in the spine, read by ``chip_regs`` and ``clock_removal``
==================  ===========================================================================

6 Scan
======

Each band holds two chains, from ``scan_in[1:0]`` to ``scan_out[1:0]``,
ordered and closed inside the band with their lockup latches. The chip
connects band b's pins to the pads ``scan_in[2b+1:2b]`` and
``scan_out[2b+1:2b]`` on that band's edge, with no flip-flop between pad
and pin, so no chain crosses a level. In ``scan_shift`` the chip drives
``core_clk`` at 40 ns, holds ``test_mode`` and ``scan_en`` at 1 and
asserts no reset but ``rst_n``. The chain lengths are given in section
12.

7 What the chip provides
========================

The chip provides the following to each band instance.

===========================  ================================================================
Item                         Requirement
===========================  ================================================================
position and orientation     section 8.2, channels as in section 3 above
``core_clk``                 spine tree balanced to the band's latency, skew within section 9
``adc_clk``                  its own pad, nothing else on the net
``rst_n``                    raw from its pad, not synchronized
``test_mode``, ``scan_en``   static level and own buffer tree
port partners                a register in the spine for every port
``cfg_`` accesses            none while ``held`` is 1
results                      accepted at full rate from all four bands at once
power                        TopMetal2 straps joined to every TopMetal1 supply strap, drop
                             within the chip's share of the IR-drop limit
scan                         pads on the band's own edge, no flip-flop between pad and pin
===========================  ================================================================
