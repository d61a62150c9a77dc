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
database, and ``make handoff`` collects them with the chip's own in one
folder a level (``build/handoff/cmc_band``, ``build/handoff/cmc_chip``),
each with a manifest of sizes, digests, the checkout and the sign-off
run. None of them is committed. They are listed in the following table.

=======================  ================================================================
View                     Use at the chip
=======================  ================================================================
GDS                      merged into the chip's GDS for DRC and LVS; the chip's own GDS
                         is handed off sealed and filled
LEF abstract             outline, pins, supply pins and routing blockages for placement
                         and routing
Liberty, slow corner     timing model at 1.08 V and 125 C for setup and hold
Liberty, fast corner     timing model for hold
Liberty, typical corner  timing model for power and clock slew
gate-level netlist       gate-level simulation, equivalence and flat timing
SPEF                     parasitics for flat timing, at nominal RC (section 10.1)
SDC                      the source file of every mode, and one resolved file for each
                         of ``func`` and ``scan_shift``
=======================  ================================================================

Each timing view is written in a session of its own, from constraints
without driving cells on the inputs, which would otherwise count into
every arc. The exceptions and case analysis of both levels are listed in
Landfall-CMC timing exceptions. The band's outline, set at first
synthesis (see runs/), is 1,453.44 x 1,462.86 um. ``CHANNELS`` is the
module's own default and is read from ``BAND_INFO``, so the chip never
overrides it.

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
edge, and no other orientation is used. The placement of the routed chip
is given in the following table, with lower-left corners in die
coordinates.

========  ===========  ======================  ================================
Instance  Orientation  Lower-left (um)         ``core_clk`` pin (um)
========  ===========  ======================  ================================
u_band0   R0           422.88, 2,233.98        1,324.6, 2,234.3
u_band1   MY           1,916.16, 2,233.98      2,467.9, 2,234.3
u_band2   MX           422.88, 423.36          1,324.6, 1,885.9
u_band3   R180         1,916.16, 423.36        2,467.9, 1,885.9
========  ===========  ======================  ================================

The band's pins are all on Metal4 and sit at the outline's edge. The 9
sample and scan pins lie on the north edge between x = 462 and 1,017 um,
and the 172 core-side pins on the south edge between x = 800 and 1,154 um
(R0 view). The following rules hold at the chip.

- The plain channels between bands 0 and 1 and between bands 2 and 3 are
  at most 40 um wide (39.84 um as placed).
- A 60 um channel between the partitions and the core ring carries the
  ``core_clk`` trunk, reset and scan wiring. Soft blockages keep placed
  cells out of the ring channels and the plain channels.
- Standard-cell rows stop 10 um short of every partition and SRAM, which
  is the keep-out round each macro.
- The abstract blocks Metal1 to TopMetal1 over the whole band. Chip
  signals route around the partitions, through the channels and the spine,
  and only power crosses them, on TopMetal2.
- The spine between the north and south pairs is 347.76 um tall. Its
  interface registers sit in the strips beside the SRAM row, each facing
  the south-edge pins of its band.

The band's supply pins are its TopMetal1 straps (2.2 um wide on a
50.4 um pitch, 28 for ``VDD`` and 29 for ``VSS``), which sit on Metal5
straps (1.2 um on 75.6 um) and the Metal1 rails, and on Metal5 straps
over its SRAMs. The chip's TopMetal2 straps (10 um on 75.6 um) cross the
band and are joined to its TopMetal1 straps by a macro grid that adds
only the vias between the two layers.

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

8 Clocks, budgets and test mode at the boundary
===============================================

8.1 Clock arrival
-----------------

``core_clk`` reaches the four band pins from the trunk that runs up the
plain channel between bands 2 and 3 to the die centre. The arrival at
each band pin, the insertion to the registers of every level and the
chip-wide skew are figures M1 to M4 of section 11, in both modes. The
chip's tree is balanced so that the band's own tree, which starts at the
pin, lands its registers among the spine's. ``adc_clk`` reaches each band
pin a few hundred picoseconds after its pad (M2), and the band's tree
runs on from there to its test multiplexer.

8.2 Port budgets
----------------

The band's constraints keep 2.5 ns of each core period inside the band
for one register, a pin buffer and wire. The rest, 5.019 ns, is the input
delay and output delay that the band's views assume, counted from the
mean clock arrival at the band's registers, with 0.1 ns (input) and
0.0 ns (output) as the hold side. The sample inputs keep 11.5 ns (max)
and 1.0 ns (min) after the band's sample clock, which is tighter on both
sides than the chip's pad budget of 11.0 and 2.0 ns. What the spine gives the boundary paths, timed
flat across the hierarchy, is figure M5.

The timing views do not yet carry the band's wires (M6). A chip timed
through them reads the band's clock-to-out up to 0.96 ns early at the slow
corner, and the hold of spine-to-band paths about 0.5 ns better than the
layout gives. Until the views are written again with the routed
parasitics, boundary timing is judged by the flat timing of the netlists,
and the view check (``make cmc_band-view-check``) must pass before the
views are used alone.

8.3 Test mode
-------------

For scan shift the chip holds ``test_mode`` and ``scan_en`` at 1, runs
``core_clk`` at 40 ns, holds the sample clocks, the sample inputs and
``spi_sck`` low and ``spi_cs_n`` high, and asserts no reset but
``rst_n``. The tester's drive and strobe windows are given in the
specification, section 11.2. Each band's two chains run between its
``scan_in`` and ``scan_out`` pins on its north edge, and the chain
lengths are figure M13.

9 Reset sequence
================

The minimum length of every reset is given in the specification, section
3.3. At power-up ``rst_n`` is held low for at least 100 ns with
``core_clk`` and the sample clocks running, and is released. The reset
synchronizers of each domain release their registers two clock edges
later, and ``held`` of each band falls once both of its domains are out
of reset (specification, section 3.1). The
SPI frame logic is armed once ``spi_cs_n`` has been seen high after the
release, so the first frame starts with a falling ``spi_cs_n``. A soft
reset of one band lasts from the SPI write that sets it to the write that
clears it, at least one write frame. The assertion of ``rst_n`` reaches
every clear pin within its 15 ns bound (M11).

10 Pads
=======

10.1 SPI and alarm timing
-------------------------

The SPI and alarm pads are timed against the budgets of the
specification, section 11.2. ``spi_miso`` is valid at its pad well
within the 12 ns after the falling ``spi_sck`` edge, ``spi_mosi`` keeps
setup room beyond its 16 ns input delay, and the alarm pins reach their
pads within the two core cycles that they are given. The figures are M10.

10.2 Parasitics
---------------

The flow platform holds one extraction rules file, so the SPEF of each
level is extracted once, at nominal RC. Sign-off scales its capacitance
by 1.12 for the slow corner and by 0.88 for the fast one. Flat timing and
the figures of section 11 that say "flat" use the nominal SPEF.

11 Known risks and measured figures
===================================

11.1 Risks
----------

The specification's known risks are listed in the following table with
the figure that covers each.

=========================================  ======  ===========================================================
Risk                                       Figure  State
=========================================  ======  ===========================================================
northeast band farthest from the clock     M1,     its pin is 4,197 um from the ``core_clk`` pad, the farthest
pad                                        M14     of the four, yet its registers arrive with the others'
insertion gap on band-to-spine paths       M3,     the gap between any band and spine register is within the
                                           M5      core skew; boundary paths pass flat at both corners
insertion gap on scan paths between        M3,     no chain crosses a level; in shift the band's lockup
levels                                     M13     latches take the late falling edge within 6.0 ns
setup taken by fast-corner hold repair     M9      one delay cell on the spine's read multiplexer takes 0.705 ns
                                                   at the slow corner, where the path keeps +0.740 ns
SRAM pin hold at both corners              M7      every SRAM input meets hold at both corners, the band's
                                                   history data pins by the least
the dump buffer's sample-side write        M8      write port on ``adc_clk`` meets hold at the fast corner with
                                                   delay cells on its data pins, and has over 22 ns of setup
history read to alarm flag, at most 6      M12     held by RTL assertions in every bench run
cycles
=========================================  ======  ===========================================================

11.2 Figures
------------

Every measured figure of these notes is given once, in the following
table, with the run and commit of the databases that it was measured on.
Run numbers refer to runs/README.rst. "Flat" is the project's flat timing
of both routed netlists with their nominal SPEF, and "sign-off" is the
sign-off command's report. Figures from runs 7 and 21 are of the band at
commit 41c4d05 and the chip at commit 33639ef.

====  ===================================================  ===========================================================  ======================
No.   Item                                                 Figure                                                       Source
====  ===================================================  ===========================================================  ======================
M1    ``core_clk`` arrival at the band pins (max, min)     slow: u_band0 2.044 / 1.633, u_band1 1.954 / 1.532,          flat, runs 7 and 21,
                                                           u_band2 2.054 / 1.643, u_band3 1.956 / 1.533 ns;             both modes alike
                                                           fast: 0.946, 0.942, 0.989, 0.943 ns (max)
M2    ``adc_clk`` arrival at the band pins                 slow 0.283 to 0.285 ns, fast 0.126 to 0.127 ns               flat, runs 7 and 21
M3    ``core_clk`` register arrival and skew               slow: spine 3.631 to 4.251 ns, bands 3.894 to 4.272 ns       skew script, runs 7
                                                           (u_band1 3.894 to 4.174), skew 0.641 ns in both modes,       and 21
                                                           largest insertion 4.485 ns, 5.202 ns to the lockup latches
                                                           in shift; fast: skew 0.294 ns (func), 0.309 ns (shift)
M4    sample clock insertion and skew                      slow 2.357 ns, skew 0.182 ns; fast skew 0.115 ns             skew script, runs 7
                                                                                                                        and 21
M5    boundary paths, worst over the four bands            setup slow +2.929 ns (into u_band1), +1.242 ns (out of       flat, runs 7 and 21
                                                           u_band2); hold fast +0.150 ns (into u_band3), +0.454 ns
                                                           (out of u_band1)
M6    band views against the routed netlist, 18 port       views as built: up to 0.957 ns (slow) and 0.378 ns (fast);   view check, run 7
      paths                                                views written with the routed parasitics: 0.0098 ns and
                                                           0.0095 ns, against 0.025 ns
M7    SRAM input hold, worst pin                           slow: band history data 0.195, dump data 0.194, spine        flat, runs 7 and 21
                                                           history B data 0.311, history A data 0.325, log address
                                                           0.356 ns; fast: band history data 0.088, dump data 0.094,
                                                           address 0.110, spine history B data 0.125, log address
                                                           0.109 ns
M8    dump buffer write port (``adc_clk``)                 setup slow +22.34 ns; hold fast +0.094 ns (data), +0.110     flat, runs 7 and 21
                                                           ns (address), +0.242 ns (enable)
M9    hold buffers and their slow-corner cost              chip 1,317 cells, 3.89%, 213 needed at slow; band 329        hold-buffer report,
                                                           cells, 0.46%, 152 needed at slow; worst slow setup through   flat, runs 7 and 21
                                                           a hold buffer +0.740 ns, of which the buffer takes 0.705 ns
M10   SPI and alarm pads                                   ``spi_miso`` valid 7.74 ns after the falling edge (slow),    flat, run 21
                                                           slack 3.661 ns; ``spi_mosi`` setup slack 2.807 ns (slow);
                                                           ``spi_cs_n`` release slack 15.66 ns (slow), 0.553 ns
                                                           removal (fast); ``alarm`` at its pad 11.16 ns after the
                                                           clock edge (slow), slack 3.680 ns, and no earlier than
                                                           3.58 ns (fast)
M11   ``rst_n`` assertion to every clear pin               10.69 ns (slow), bound 15 ns                                 flat, run 21
M12   history read to alarm flag                           history A 6 cycles (``rtl/crossband_check.v``, the read      chip bench, run 22
                                                           reaches ``flag_load`` in cycle 6), history B 4 cycles
                                                           (``rtl/clock_removal.v``); no assertion fails
M13   scan chain lengths                                   bands 3,712 cycles each, spine 1,571 and 1,569 cycles        scan shift simulation,
                                                           (33 falling-edge registers in chain 9)                       runs 7 and 21
M14   ``core_clk`` pin distance from its pad (Manhattan)   u_band0 3,054, u_band1 4,197, u_band2 2,706, u_band3         chip DEF, run 21
                                                           3,849 um
M15   sign-off slack of the chip                           setup +0.263 ns, hold -0.010 ns at the fast corner           sign-off, run 22
                                                           (``u_clock_removal.s6_counts`` to ``cmc_record_valid``)
M16   fill coupling bound                                  worst setup +0.157 to -0.612 ns (slow), worst hold +0.029    flat, runs 7 and 21,
                                                           to +0.004 ns (fast), section 12                              wire capacitance +35%
====  ===================================================  ===========================================================  ======================

12 What was not run
===================

The chip's DRC runs the kit's main rules and density but not its extra
rules, which take over an hour on this die and which a release of over
10,000 cells also leaves out. The band's DRC ran without density, because
the band's GDS is filled only at the chip.

No SPEF holds the fill's coupling, because both levels are extracted
before the chip's fill is drawn. A bound was taken instead. The fill
keeps 0.425 um from every drawn shape on Metal1 to Metal5 and 3.005 um on
the top metals (``scripts/chip_fill.py``, its clearance and one grid
step). The kit's extraction rules give a wire with neighbours on both
sides at 0.42 um at most 0.047 fF/um more than a wire whose neighbours are
2.52 um away (Metal4 and Metal5 over substrate, the largest of the 65
tables of Metal1 to Metal5). Treating the floating fill as grounded, and
every wire as flanked by fill on both sides over its whole length, adds
0.047 fF/um to wires that carry 0.136 fF/um on average in the band and
0.175 fF/um in the chip, so every wire capacitance of both SPEF files was
raised by 35%, and the flat timing run again at both corners. The bound
(M16) breaks setup at the slow corner by 0.612 ns on the spine's
multiplier path (``u_clock_removal.s2_product_low``) and leaves hold
positive at the fast corner. A bound of this kind is far above what the
fill can add, since fill lies only where no wire runs, but it does not
prove the fill harmless. An extraction of the filled GDS, or of the
routed layout with the fill's squares, remains to be run.
